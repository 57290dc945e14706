// Band mask, as added to the frozen netlist

module band_patch (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       access,
    input  logic       command_we,
    input  logic [7:0] command_addr,
    input  logic [7:0] command_wdata,
    input  logic       latch_enable,
    input  logic [7:0] read_word,
    input  logic [7:0] lane0_bin,
    input  logic [7:0] lane1_bin,
    input  logic       lane0_valid,
    input  logic       lane1_valid,
    output logic [7:0] read_word_band,
    output logic       lane0_valid_band,
    output logic       lane1_valid_band
);

    logic       band_write;
    logic [7:0] band;
    logic [7:0] set_band;
    logic       lane0_pass;
    logic       lane1_pass;

    function automatic logic in_band(input logic [7:0] bin, input logic [7:0] limit);
        logic [7:0] distance;
        distance = bin[7] ? 8'(-bin) : bin;
        return distance <= limit;
    endfunction

    // Write strobe and register, as the register file's other settings but without a clock gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_write <= 1'b0;
        end else begin
            band_write <= access & command_we & (command_addr == 8'h0A);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band <= 8'd128;
        end else if (band_write) begin
            band <= command_wdata;
        end
    end

    // Step copy, loaded with the sequencer's other settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_band <= 8'd128;
        end else if (latch_enable) begin
            set_band <= band;
        end
    end

    // Read port: the frozen multiplexer reads zero at 0x0A, so the register replaces its word there
    assign read_word_band = (command_addr == 8'h0A) ? band : read_word;

    // Each lane's decision, a stage ahead of the coherence test's last, on the free-running clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane0_pass <= 1'b0;
            lane1_pass <= 1'b0;
        end else begin
            lane0_pass <= in_band(lane0_bin, set_band);
            lane1_pass <= in_band(lane1_bin, set_band);
        end
    end

    // Drop bins outside the band before the coherence test's last stage
    assign lane0_valid_band = lane0_valid & lane0_pass;
    assign lane1_valid_band = lane1_valid & lane1_pass;

endmodule
