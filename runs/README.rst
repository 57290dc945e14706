Runs
====

Each row is a run that decided something. Its record, in this folder, gives the paths or report lines,
the cause, the fix and the figures before and after. Slack is at the slow corner in mode ``func`` unless a
record says otherwise, with ``clk`` at 7.52 ns up to record 08 and at 6.66 ns from record 09 on.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01_trial_synthesis
     - 28ee26e
     - synthesis
     - +1.68 (ideal)
     - 0
     - -0.68 (ideal)
     -
     -
     - 688,206
   * - 02_placement_scan_and_test_modes
     - 3bc42f7
     - detailed placement
     - -3.700 -> +0.131
     - -10.889 -> 0
     - -0.430 (before the tree)
     - -
     - -
     - -
   * - 03_unit_placement_and_routability
     - f83727d
     - detailed placement
     - +0.762
     - 0
     - -0.444 (before the tree)
     - 69 tracks
     - -
     - -
   * - 04_first_route
     - 660882a
     - GDS
     - +0.237 (sign-off)
     - 0
     - +0.091 (fast, sign-off)
     - 19 edges over derated capacity, 0 over raw
     - 0
     - 878,780
   * - 05_idle_power
     - 05bf242
     - GDS
     - -
     - -
     - -
     - -
     - -
     - -
   * - 06_signoff
     - da18238
     - sign-off
     - +0.233
     - 0
     - +0.072
     - 0 over raw capacity
     - 0
     - 878,783
   * - 06_signoff (clean checkout)
     - 108ff70
     - SIGNOFF PASS
     - +0.233
     - 0
     - +0.072
     - 0 over raw capacity
     - 0
     - 878,783
   * - 07_power_assertions_and_mutant_draws
     - 2fdda47
     - function checks and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - 08_release_1_0
     - d67933c, ddc1afc
     - SIGNOFF PASS (release)
     - +0.233
     - 0
     - +0.072
     - 0 over raw capacity
     - 0
     - 878,783
   * - 09_speed_grade_150, attempt A
     - 41e4829
     - sign-off timing
     - -0.036
     - -0.036
     - +0.087
     - 26 edges over derated capacity, 0 over raw
     - -
     - -
   * - 09_speed_grade_150, attempt B
     - 17bb0c8
     - ECO
     - -0.221 (flow)
     - -1.327 (flow)
     - +0.075 (flow)
     - -
     - -
     - -
   * - 09_speed_grade_150, attempt C
     - d15ae19 (clock tree only)
     - sign-off timing
     - +0.174
     - 0
     - +0.079
     - 16 edges over derated capacity, 0 over raw
     - -
     - -
   * - 09_speed_grade_150, attempt D
     - b521925
     - SIGNOFF PASS spd_150
     - +0.169
     - 0
     - +0.093
     - 16 edges over derated capacity, 0 over raw
     - 0
     - 936,350
   * - 10_release_1_1
     - bfe2a52
     - SIGNOFF PASS (release), both grades
     - +0.169 (150 MHz), +1.029 (133 MHz)
     - 0
     - +0.093
     - 16 edges over derated capacity, 0 over raw
     - 0
     - 936,352
   * - 11_spare_base
     - b3d0027
     - GDS, sign-off record runs
     - +0.076 (150 MHz), +0.936 (133 MHz)
     - 0
     - +0.055
     - not recorded
     - 0
     - 949,250
   * - 12_band_eco
     - 83867c2
     - metal-only ECO, sign-off record runs
     - +0.075 (150 MHz), +0.935 (133 MHz); change's own paths +0.080
     - 0
     - +0.055
     - not recorded
     - 0
     - 949,250 (no cell added)
   * - 13_release_1_2
     - 34ca71a, 76f8dd1
     - SIGNOFF PASS (release), base and changed layout, both grades
     - +0.076 / +0.075 (150 MHz), +0.936 / +0.935 (133 MHz)
     - 0
     - +0.055
     - not recorded
     - 0
     - 949,250
   * - 14_power_spin
     - 2b79d4c, 930919c
     - GDS, sign-off power runs of each change
     - +0.143 (150 MHz)
     - 0
     - +0.094
     - not recorded
     - 0
     - 950,348
   * - 15_release_1_3
     - 28d685d
     - SIGNOFF PASS (release), both grades, hand-off
     - +0.143 (150 MHz), +1.003 (133 MHz)
     - 0
     - +0.094
     - not recorded
     - 0
     - 950,348
   * - 16_one_lane_floorplan
     - ee428a0
     - one-lane trial placements with global route
     - +0.385, +0.372, +0.536 (placed estimate)
     - 0
     - -
     - 85 (200 tracks), 6 (7 tracks), 10 (12 tracks) edges over derated capacity, 0 over raw
     - -
     - 873,698 (attempt C)
   * - 17_one_lane_block
     - a24c25a
     - one-lane block, SIGNOFF PASS (work tree, --record), both grades
     - +0.438 (150 MHz), +1.298 (133 MHz)
     - 0
     - +0.087
     - not recorded
     - 0
     - 534,201
   * - 18_release_1_4
     - a24c25a
     - SIGNOFF PASS (release), both blocks at both grades, hand-off of both
     - +0.143 / +1.003 (two-lane), +0.438 / +1.298 (one-lane)
     - 0
     - +0.094 (two-lane), +0.087 (one-lane)
     - not recorded
     - 0
     - 950,348 (two-lane), 534,201 (one-lane)
   * - 19_lane_engine_gates
     - 19aa1dc
     - trials A to F on both blocks, sign-off ``power`` and ``slack``; trial D chosen
     - +0.106 (two-lane), +0.147 (one-lane), 150 MHz, trial D
     - 0
     - +0.086 (two-lane), +0.092 (one-lane)
     - not recorded
     - not run
     - not recorded
   * - 20_release_1_5
     - a20ebd5
     - SIGNOFF PASS (release), both blocks at both grades, hand-off of both
     - +0.106 / +0.966 (two-lane), +0.147 / +1.007 (one-lane)
     - 0
     - +0.086 (two-lane), +0.092 (one-lane)
     - not recorded
     - 0
     - 955,133 (two-lane), 528,698 (one-lane)
   * - 21_balanced_clock_trees
     - 7fbba74
     - GDS (ten trials of the two-lane tree, figures on sign-off's extraction)
     - +0.162 / +1.022 (trial C, chosen)
     - 0
     - +0.094
     - 27 tracks on 27 edges over derated capacity, none short of tracks (trial C)
     - not run
     - 947,015 (two-lane, trial C)
   * - 22_release_1_6
     - 6ba53fb
     - SIGNOFF PASS (release), both blocks at both grades, hand-off of both
     - +0.162 / +1.022 (two-lane), +0.147 / +1.007 (one-lane)
     - 0
     - +0.094 (two-lane), +0.092 (one-lane)
     - not recorded
     - 0
     - 947,015 (two-lane), 528,698 (one-lane)
   * - 23_status_clears_stops_and_mbist_en
     - 6589658
     - GDS of both blocks (the mended RTL, four one-lane tree trials, figures by sign-off's checks)
     - +0.071 / +0.931 (two-lane), +0.494 / +1.354 (one-lane, trial D)
     - 0
     - +0.097 (two-lane), +0.071 (one-lane, trial D)
     - not recorded
     - not run
     - 954,311 (two-lane), 528,429 (one-lane, trial D)
   * - 24_release_1_7
     - 6589658
     - SIGNOFF PASS (release), both blocks at both grades, hand-off of both
     - +0.071 / +0.931 (two-lane), +0.494 / +1.354 (one-lane)
     - 0
     - +0.097 (two-lane), +0.071 (one-lane)
     - not recorded
     - 0
     - 954,311 (two-lane), 528,429 (one-lane)

``signoff.csv`` holds the figures that sign-off's ``--record`` runs wrote, one row a figure of a
configuration, and the ``record`` check of a release run compares with it. The rows of ``spd_eco`` and
``spd_150_eco`` are release 1.2's, from the configurations of its metal-only change (records 12 and 13).
They are stale: the ECO stage has not been run on a later base, so nothing renewed them.
