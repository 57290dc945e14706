#!/usr/bin/env bash
# Refresh of the ECO's patches from an edited copy

set -euo pipefail

copy=${1:?usage: refresh_patches.sh COPY}
[[ -d $copy/rtl && -d $copy/tb && -d $copy/model ]] || { echo "refresh: $copy holds no copy of the sources"; exit 1; }
mkdir -p eco/patches eco/files/tests/cases

# Refuse a copy with a rebase left open, since its files would be taken as they stand
leftovers=$(find "$copy" -name '*.rej' -o -name '*.orig')
if [[ -n $leftovers ]]; then
    echo "refresh: finish the rebase first, $copy still holds:"
    echo "$leftovers"
    exit 1
fi

# Write one patch per changed file, named after its path (rtl/spd.sv gives rtl_spd.patch)
written=0
for file in $(cd "$copy" && find rtl tb model -type f -not -path '*/__pycache__/*' | sort); do
    patch_file=eco/patches/$(dirname "$file")_$(basename "${file%.*}").patch
    if [[ ! -f $file ]]; then
        echo "refresh: $file is new in the copy, which the ECO does not allow outside tests/cases"
        exit 1
    fi
    if diff -u --label "a/$file" --label "b/$file" "$file" "$copy/$file" > "$patch_file.new"; then
        rm -f "$patch_file.new"
        if [[ -f $patch_file ]]; then
            echo "refresh: $file equals the frozen file again, removing $patch_file"
            rm -f "$patch_file"
        fi
    else
        mv -f "$patch_file.new" "$patch_file"
        echo "refresh: $patch_file, $(grep -c '^@@' "$patch_file") hunks"
        written=$((written + 1))
    fi
done

# Take the copy's cases that the frozen tree does not hold
added=0
for case_file in "$copy"/tests/cases/*.hex; do
    name=$(basename "$case_file")
    if [[ ! -f tests/cases/$name ]]; then
        cp "$case_file" "eco/files/tests/cases/$name"
        added=$((added + 1))
    elif ! cmp -s "$case_file" "tests/cases/$name"; then
        echo "refresh: $case_file differs from the locked case, which the ECO must not change"
        exit 1
    fi
done
echo "refresh: $written patches and $added new case files from $copy"
