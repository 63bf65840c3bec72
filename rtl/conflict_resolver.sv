// =============================================================================
// conflict_resolver.sv
// Drop class and split phase for one group
// =============================================================================

module conflict_resolver
    import stim_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  rst_n,

    input  logic                                  s2_valid,
    input  logic [7:0]                            s2_group,
    input  logic                                  s2_first,
    input  logic                                  s2_last,
    input  logic                                  s2_print,
    input  logic                                  s2_exercise,
    input  logic [3:0]                            s2_offset,

    input  logic [31:0]                           row_low_dout,
    input  logic [31:0]                           row_high_dout,
    input  logic [31:0]                           history_dout0,
    input  logic [31:0]                           history_dout1,

    output logic                                  wb_valid,
    output logic [7:0]                            wb_group,
    output logic [31:0]                           wb_data,

    output logic                                  s3_valid,
    output logic                                  s3_first,
    output logic                                  s3_last,
    output logic [3:0]                            period_offset,
    output logic [LANES+CROSSTALK_REACH-1:0][2:0] s3_class_this,
    output logic [LANES+CROSSTALK_REACH-1:0][2:0] s3_class_last
);

    localparam int REACH   = CROSSTALK_REACH;
    localparam int CLASSED = LANES + REACH;
    localparam int PAIRS   = CLASSED / 2;

    localparam logic [2:0] CLASS_CATCH         = 3'd0;
    localparam logic [2:0] CLASS_SINGLE_FIRST  = 3'd1;
    localparam logic [2:0] CLASS_SINGLE_REPEAT = 3'd2;
    localparam logic [2:0] CLASS_EARLY_FIRST   = 3'd3;
    localparam logic [2:0] CLASS_EARLY_REPEAT  = 3'd4;
    localparam logic [2:0] CLASS_LATE_FIRST    = 3'd5;
    localparam logic [2:0] CLASS_LATE_REPEAT   = 3'd6;
    localparam logic [2:0] CLASS_EXERCISE      = 3'd7;

    // -----------------------------------------------------------------------------
    // SRAM capture
    // -----------------------------------------------------------------------------

    logic [63:0] row_word;
    logic [31:0] history_first;
    logic [31:0] history_next;

    always_ff @(posedge clk) begin
        row_word      <= {row_high_dout, row_low_dout};
        history_first <= history_dout0;
        history_next  <= history_dout1;
    end

    // -----------------------------------------------------------------------------
    // Previous group
    // -----------------------------------------------------------------------------

    logic [7:0]  held_bits;
    logic        held_left;
    logic        held_phase;
    logic [31:0] held_history;

    logic [2:0]  next_index;
    logic [7:0]  next_bits;

    logic [CLASSED+1:0] print;
    logic [CLASSED-1:0] phase;

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            held_bits    <= next_bits;
            held_left    <= print[LANES];
            held_phase   <= phase[LANES-1];
            held_history <= history_next;
        end
    end

    // -----------------------------------------------------------------------------
    // Print bits and history of lanes 0 to 7+R
    // -----------------------------------------------------------------------------

    // The word read for group g is the one holding group g+1. Group g's own bits
    // come from that word only for group 0, and otherwise from the last group.
    logic [7:0]              own_bits;
    logic [31:0]             own_history;
    logic [CLASSED-1:0][3:0] history;

    assign next_index  = s2_group[2:0] + 3'd1;
    assign next_bits   = row_word[{next_index, 3'b000} +: 8];
    assign own_bits    = s2_first ? row_word[7:0] : held_bits;
    assign own_history = s2_first ? history_first : held_history;

    // print[k+1] is lane k, print[0] is nozzle 8g-1
    assign print[0]                 = held_left & ~s2_first;
    assign print[LANES:1]           = own_bits & {LANES{s2_print}};
    assign print[CLASSED+1:LANES+1] = next_bits[REACH:0] & {(REACH + 1){s2_print & ~s2_last}};

    assign history[LANES-1:0]       = own_history;
    assign history[CLASSED-1:LANES] = history_next[4*REACH-1:0];

    // -----------------------------------------------------------------------------
    // Split phase prefix
    // -----------------------------------------------------------------------------

    // phase is the late bit with odd lanes inverted. A lane that prints after a
    // printing neighbour passes it on, any other lane sets it to its own parity.
    // An even lane can only pass or clear it, so lane pairs form the prefix
    // elements and three levels cover the carry and up to seven pairs. The
    // carry needs no clearing for group 0, because nozzle -1 does not print.
    logic [CLASSED-1:0] run;
    logic [CLASSED-1:0] late;

    logic [PAIRS:0]     set_0;
    logic [PAIRS:0]     set_1;
    logic [PAIRS:0]     set_2;
    logic [PAIRS:0]     set_3;
    logic [PAIRS:1]     pass_0;
    logic [PAIRS:2]     pass_1;
    logic [PAIRS:4]     pass_2;

    assign run = print[CLASSED:1] & print[CLASSED-1:0];

    // Carry and lane pairs
    assign set_0[0] = held_phase;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
        assign set_0[pair+1]  = ~run[2*pair+1];
        assign pass_0[pair+1] = run[2*pair+1] & run[2*pair];
    end

    // Span 2
    assign set_1[0] = set_0[0];

    for (genvar element = 1; element <= PAIRS; element++) begin : gen_level_1
        assign set_1[element] = set_0[element] | (pass_0[element] & set_0[element-1]);
        if (element >= 2) begin : gen_pass
            assign pass_1[element] = pass_0[element] & pass_0[element-1];
        end
    end

    // Span 4
    assign set_2[1:0] = set_1[1:0];

    for (genvar element = 2; element <= PAIRS; element++) begin : gen_level_2
        assign set_2[element] = set_1[element] | (pass_1[element] & set_1[element-2]);
        if (element >= 4) begin : gen_pass
            assign pass_2[element] = pass_1[element] & pass_1[element-2];
        end
    end

    // Span 8
    assign set_3[3:0] = set_2[3:0];

    for (genvar element = 4; element <= PAIRS; element++) begin : gen_level_3
        assign set_3[element] = set_2[element] | (pass_2[element] & set_2[element-4]);
    end

    // Phase and late bit of each lane
    for (genvar lane = 0; lane < CLASSED; lane++) begin : gen_phase
        if (lane % 2 == 1) begin : gen_odd
            assign phase[lane] = set_3[(lane+1)/2];
            assign late[lane]  = ~phase[lane];
        end else begin : gen_even
            assign phase[lane] = run[lane] & set_3[lane/2];
            assign late[lane]  = phase[lane];
        end
    end

    // -----------------------------------------------------------------------------
    // Drop classes and history write-back
    // -----------------------------------------------------------------------------

    logic [CLASSED-1:0][2:0] class_this;
    logic [CLASSED-1:0][2:0] class_last;

    for (genvar lane = 0; lane < CLASSED; lane++) begin : gen_class
        logic       prints;
        logic       paired;
        logic       active;
        logic       repeated;
        logic [2:0] idle_class;
        logic [2:0] single_class;
        logic [2:0] early_class;
        logic [2:0] late_class;

        assign prints           = print[lane+1];
        assign paired           = print[lane] | print[lane+2];
        assign class_last[lane] = history[lane][2:0];
        assign active           = history[lane][3];
        assign repeated         = (class_last[lane] != CLASS_CATCH) & (class_last[lane] != CLASS_EXERCISE);

        assign idle_class       = (s2_exercise & ~active) ? CLASS_EXERCISE : CLASS_CATCH;
        assign single_class     = repeated ? CLASS_SINGLE_REPEAT : CLASS_SINGLE_FIRST;
        assign early_class      = repeated ? CLASS_EARLY_REPEAT : CLASS_EARLY_FIRST;
        assign late_class       = repeated ? CLASS_LATE_REPEAT : CLASS_LATE_FIRST;
        assign class_this[lane] = !prints ? idle_class : !paired ? single_class : late[lane] ? late_class : early_class;

        if (lane < LANES) begin : gen_write_back
            assign wb_data[4*lane+3]  = prints | (~s2_exercise & active);
            assign wb_data[4*lane+:3] = class_this[lane];
        end
    end

    // Write-back in cycle i+2
    assign wb_valid = s2_valid;
    assign wb_group = s2_group;

    // -----------------------------------------------------------------------------
    // Classes to descriptor select
    // -----------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        s3_class_this <= class_this;
        s3_class_last <= class_last;
        s3_first      <= s2_first;
        s3_last       <= s2_last;
    end

    always_ff @(posedge clk) begin
        if (s2_valid && s2_first) begin
            period_offset <= s2_offset;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

endmodule
