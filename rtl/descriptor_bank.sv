// =============================================================================
// descriptor_bank.sv
// Class descriptor sets and per-nozzle select
// =============================================================================

module descriptor_bank
    import stim_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  scan_en,

    input  logic                                  start,
    input  logic                                  running,
    input  logic                                  band_valid,
    input  logic [5:0]                            band,
    input  logic                                  swap_claim,

    input  logic                                  s2_valid,
    input  logic                                  s2_first,
    input  logic                                  s2_swap,

    input  logic                                  s3_valid,
    input  logic                                  s3_first,
    input  logic                                  s3_last,
    input  logic [LANES+CROSSTALK_REACH-1:0][2:0] s3_class_this,
    input  logic [LANES+CROSSTALK_REACH-1:0][2:0] s3_class_last,

    output logic                                  waveform_csb1,
    output logic [8:0]                            waveform_addr1,
    input  logic [21:0]                           waveform_dout1,

    output logic                                  shadow_ready,
    output logic                                  busy,
    output logic [5:0]                            current_band,

    output logic [LANES-1:0][13:0]                lane_pulse,
    output logic [WINDOW-1:0][7:0]                energy_this,
    output logic [WINDOW-1:0][7:0]                energy_last,
    output logic                                  beat_valid,
    output logic                                  beat_last
);

    localparam int REACH   = CROSSTALK_REACH;
    localparam int CLASSES = 8;

    // -----------------------------------------------------------------------------
    // Shadow load control
    // -----------------------------------------------------------------------------

    // Step k reads descriptor k for k = 0 to 7, and the word read at step k is
    // in the capture register at step k+2.
    logic       loading;
    logic [3:0] load_step;
    logic       load_begin;
    logic       shadow_claimed;
    logic       swap;

    assign swap       = s2_valid & s2_first & s2_swap;
    assign load_begin = start | (running & band_valid & (band != current_band) & ~loading & ~shadow_ready & ~shadow_claimed);
    assign busy       = loading;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading <= 1'b0;
        end else if (load_begin) begin
            loading <= 1'b1;
        end else if (load_step == 4'd9) begin
            loading <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_begin) begin
            load_step <= 4'd0;
        end else if (loading) begin
            load_step <= load_step + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_ready <= 1'b0;
        end else if (start | swap_claim) begin
            shadow_ready <= 1'b0;
        end else if (loading && load_step == 4'd9) begin
            shadow_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_claimed <= 1'b0;
        end else if (start | swap) begin
            shadow_claimed <= 1'b0;
        end else if (swap_claim) begin
            shadow_claimed <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------------
    // Waveform table port 1
    // -----------------------------------------------------------------------------

    // The band bits stay in the address register after a load and name the
    // band of the shadow set.
    logic [5:0]  shadow_band;
    logic [21:0] waveform_word;

    assign shadow_band = waveform_addr1[8:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waveform_csb1 <= 1'b1;
        end else begin
            waveform_csb1 <= ~(load_begin | (loading & (load_step < 4'd7)));
        end
    end

    always_ff @(posedge clk) begin
        if (load_begin) begin
            waveform_addr1 <= {start ? 6'd0 : band, 3'd0};
        end else if (loading) begin
            waveform_addr1[2:0] <= load_step[2:0] + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        waveform_word <= waveform_dout1;
    end

    // -----------------------------------------------------------------------------
    // Shadow, current and previous sets
    // -----------------------------------------------------------------------------

    logic [CLASSES-1:0][21:0] shadow;
    logic [CLASSES-1:0][21:0] current;
    logic [CLASSES-1:0][7:0]  previous;

    // One gate per shadow word
    for (genvar word = 0; word < CLASSES; word++) begin : gen_shadow
        logic        shadow_clock;
        logic [21:0] shadow_descriptor;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (loading & (load_step == 4'(word + 2))),
            .test_enable (scan_en),
            .gated_clk   (shadow_clock)
        );

        always_ff @(posedge shadow_clock) begin
            shadow_descriptor <= waveform_word;
        end

        assign shadow[word] = shadow_descriptor;
    end

    // Current set and previous energies
    logic current_clock;
    logic previous_clock;

    clock_gate u_current_gate (
        .clk         (clk),
        .enable      (start | swap),
        .test_enable (scan_en),
        .gated_clk   (current_clock)
    );

    clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (s2_valid & s2_first),
        .test_enable (scan_en),
        .gated_clk   (previous_clock)
    );

    always_ff @(posedge current_clock or negedge rst_n) begin
        if (!rst_n) begin
            current_band <= 6'd0;
        end else begin
            current_band <= start ? 6'd0 : shadow_band;
        end
    end

    // A start clears only the energies, because the first period always takes
    // the shadow set before any pulse field is used.
    for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : gen_class
        logic [21:0] current_descriptor;
        logic [7:0]  previous_energy;

        always_ff @(posedge current_clock) begin
            current_descriptor[13:0]  <= shadow[class_index][13:0];
            current_descriptor[21:14] <= start ? 8'd0 : shadow[class_index][21:14];
        end

        always_ff @(posedge previous_clock) begin
            previous_energy <= current_descriptor[21:14];
        end

        assign current[class_index]  = current_descriptor;
        assign previous[class_index] = previous_energy;
    end

    // -----------------------------------------------------------------------------
    // Descriptor select
    // -----------------------------------------------------------------------------

    // One-hot classes select by AND-OR, which maps to fewer cells than mux
    // trees.
    localparam int CLASSED = LANES + REACH;

    logic [13:0][CLASSES-1:0] pulse_columns;
    logic [7:0][CLASSES-1:0]  this_columns;
    logic [7:0][CLASSES-1:0]  last_columns;
    logic [LANES-1:0][13:0]   pulse_selected;
    logic [CLASSED-1:0][7:0]  this_selected;
    logic [CLASSED-1:0][7:0]  last_selected;

    // Each bit of a field across the eight classes
    for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : gen_column
        for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : gen_pulse
            assign pulse_columns[bit_index][class_index] = current[class_index][bit_index];
        end
        for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_energy
            assign this_columns[bit_index][class_index] = current[class_index][14+bit_index];
            assign last_columns[bit_index][class_index] = previous[class_index][bit_index];
        end
    end

    // Fields of lanes 0 to 7, energies of lanes 0 to 7+R
    for (genvar lane = 0; lane < CLASSED; lane++) begin : gen_select
        logic [CLASSES-1:0] hot_this;
        logic [CLASSES-1:0] hot_last;

        assign hot_this = CLASSES'(1) << s3_class_this[lane];
        assign hot_last = CLASSES'(1) << s3_class_last[lane];

        for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_energy
            assign this_selected[lane][bit_index] = |(hot_this & this_columns[bit_index]);
            assign last_selected[lane][bit_index] = |(hot_last & last_columns[bit_index]);
        end

        if (lane < LANES) begin : gen_pulse
            for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : gen_field
                assign pulse_selected[lane][bit_index] = |(hot_this & pulse_columns[bit_index]);
            end
        end
    end

    // Window positions 0 to R-1 are lanes 8-R to 7 of the last group, whose
    // energies the tail registers keep until the next valid group. They lie
    // before nozzle 0 in group 0, as positions 8+R to 7+2R lie beyond nozzle
    // 2047 in group 255.
    logic [REACH-1:0][7:0] tail_this;
    logic [REACH-1:0][7:0] tail_last;

    always_ff @(posedge clk) begin
        lane_pulse <= pulse_selected;
    end

    always_ff @(posedge clk) begin
        if (s3_valid) begin
            tail_this <= this_selected[LANES-1:LANES-REACH];
            tail_last <= last_selected[LANES-1:LANES-REACH];
        end
    end

    // Energy window, combinational in cycle i+3
    assign energy_this[REACH-1:0]            = s3_first ? '0 : tail_this;
    assign energy_last[REACH-1:0]            = s3_first ? '0 : tail_last;
    assign energy_this[LANES+REACH-1:REACH]  = this_selected[LANES-1:0];
    assign energy_last[LANES+REACH-1:REACH]  = last_selected[LANES-1:0];
    assign energy_this[WINDOW-1:LANES+REACH] = s3_last ? '0 : this_selected[CLASSED-1:LANES];
    assign energy_last[WINDOW-1:LANES+REACH] = s3_last ? '0 : last_selected[CLASSED-1:LANES];

    // -----------------------------------------------------------------------------
    // Beat valid to the pattern queue
    // -----------------------------------------------------------------------------

    logic s4_valid;
    logic s5_valid;
    logic s4_last;
    logic s5_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid   <= 1'b0;
            s5_valid   <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            s4_valid   <= s3_valid;
            s5_valid   <= s4_valid;
            beat_valid <= s5_valid;
        end
    end

    always_ff @(posedge clk) begin
        s4_last   <= s3_last;
        s5_last   <= s4_last;
        beat_last <= s5_last;
    end

endmodule
