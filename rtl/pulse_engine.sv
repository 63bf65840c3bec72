// =============================================================================
// pulse_engine.sv
// Crosstalk, trims and raster of one lane
// =============================================================================

module pulse_engine
    import stim_pkg::*;
(
    input  logic                                clk,

    input  logic [15:0]                         trim_dout,
    // Fields beyond the reach and bits 7:6 of each field are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]                         xt_this,
    input  logic [31:0]                         xt_last,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]                          period_offset,

    input  logic [13:0]                         lane_pulse,
    input  logic [2*CROSSTALK_REACH:0][7:0]     energy_this,
    input  logic [2*CROSSTALK_REACH:0][7:0]     energy_last,

    output logic [SLOTS-1:0]                    slot_bits
);

    localparam int REACH = CROSSTALK_REACH;
    localparam int TERMS = REACH + 1;
    localparam int ROWS  = 2 * TERMS + 1;

    // The widest corrected start fits 18 bits signed up to reach 2
    localparam int SUM_WIDTH      = (REACH < 3) ? 18 : 19;
    localparam int POSITION_WIDTH = SUM_WIDTH - 10;

    // Products and the trimmed base enter the tree as unsigned rows. Their
    // offsets are taken back through the base, as a multiple of 64.
    localparam logic [SUM_WIDTH-7:0] CORRECTION = (SUM_WIDTH-6)'(-(128 + 2 * TERMS * 256));

    // -----------------------------------------------------------------------------
    // Cycle i+3: energy sums
    // -----------------------------------------------------------------------------

    // Neighbours at the same distance share a coefficient, so their energies
    // are added here and the multiply has the next cycle to itself.
    logic [TERMS-1:0][8:0] pair_this;
    logic [TERMS-1:0][8:0] pair_last;

    always_ff @(posedge clk) begin
        pair_this[0] <= {1'b0, energy_this[REACH]};
        pair_last[0] <= {1'b0, energy_last[REACH]};
        for (int distance = 1; distance <= REACH; distance++) begin
            pair_this[distance] <= {1'b0, energy_this[REACH-distance]} + {1'b0, energy_this[REACH+distance]};
            pair_last[distance] <= {1'b0, energy_last[REACH-distance]} + {1'b0, energy_last[REACH+distance]};
        end
    end

    // -----------------------------------------------------------------------------
    // Cycle i+4: trims, products, trimmed base and widths
    // -----------------------------------------------------------------------------

    // Trim capture
    logic [15:0]       trim;
    logic signed [7:0] timing_trim;
    logic signed [7:0] energy_trim;

    always_ff @(posedge clk) begin
        trim <= trim_dout;
    end

    assign timing_trim = trim[7:0];
    assign energy_trim = trim[15:8];

    // Radix-4 Booth product of a signed coefficient and an unsigned energy sum,
    // returned plus 2^14 so that it enters the tree as an unsigned row. Each
    // partial product carries its sign bit inverted, and the constant start
    // takes back those offsets.
    function automatic logic [14:0] booth_product(input logic [5:0] coefficient, input logic [8:0] multiplicand);
        logic [6:0]  digits;
        logic [14:0] sum;
        logic        one;
        logic        two;
        logic        negative;
        logic [9:0]  magnitude;

        digits = {coefficient, 1'b0};
        sum    = 15'(-(2**10 + 2**12));
        for (int digit = 0; digit < 3; digit++) begin
            one       = digits[2*digit+1] ^ digits[2*digit];
            two       = (digits[2*digit+2] & ~digits[2*digit+1] & ~digits[2*digit]) | (~digits[2*digit+2] & digits[2*digit+1] & digits[2*digit]);
            negative  = digits[2*digit+2];
            magnitude = ({10{one}} & {1'b0, multiplicand}) | ({10{two}} & {multiplicand, 1'b0});
            sum       = sum + (15'({~negative, magnitude ^ {10{negative}}}) << (2 * digit)) + (15'(negative) << (2 * digit));
        end
        return sum;
    endfunction

    // Crosstalk products
    logic [TERMS-1:0][14:0] product_this;
    logic [TERMS-1:0][14:0] product_last;

    for (genvar distance = 0; distance <= REACH; distance++) begin : gen_term
        assign product_this[distance] = booth_product(xt_this[8*distance+:6], pair_this[distance]);
        assign product_last[distance] = booth_product(xt_last[8*distance+:6], pair_last[distance]);
    end

    // Base is 16 * (START + offset) + 8 + T in units of 64. T enters with 128
    // added, and the correction takes that and the product offsets back.
    logic [4:0]           start_offset;
    logic [SUM_WIDTH-7:0] base;

    assign start_offset = {1'b0, lane_pulse[3:0]} + {1'b0, period_offset};
    assign base         = (SUM_WIDTH-6)'({start_offset, 4'b1000}) + (SUM_WIDTH-6)'({~timing_trim[7], timing_trim[6:0]}) + CORRECTION;

    // Trimmed widths
    logic signed [4:0] width_step;

    assign width_step = 5'((9'(energy_trim) + 9'sd8) >>> 4);

    function automatic logic [2:0] trimmed_width(input logic [2:0] width, input logic signed [4:0] step);
        logic signed [5:0] sum;
        sum = signed'({3'b000, width}) + 6'(step);
        if (width == 3'd0) begin
            return 3'd0;
        end else if (sum < 6'sd1) begin
            return 3'd1;
        end else if (sum > 6'sd7) begin
            return 3'd7;
        end else begin
            return sum[2:0];
        end
    endfunction

    // Stage registers
    logic [TERMS-1:0][14:0] product_this_held;
    logic [TERMS-1:0][14:0] product_last_held;
    logic [SUM_WIDTH-7:0]   base_held;
    logic [2:0]             width_early_held;
    logic [2:0]             width_late_held;
    logic [3:0]             gap_held;

    always_ff @(posedge clk) begin
        product_this_held <= product_this;
        product_last_held <= product_last;
        base_held         <= base;
        width_early_held  <= trimmed_width(lane_pulse[6:4], width_step);
        width_late_held   <= trimmed_width(lane_pulse[13:11], width_step);
        gap_held          <= lane_pulse[10:7];
    end

    // -----------------------------------------------------------------------------
    // Cycle i+5: carry-save tree and carry-propagate add
    // -----------------------------------------------------------------------------

    function automatic int rows_at(int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int tree_levels();
        int level;
        level = 0;
        while (rows_at(level) > 2) begin
            level++;
        end
        return level;
    endfunction

    localparam int LEVELS = tree_levels();

    // Operand rows
    logic [ROWS-1:0][SUM_WIDTH-1:0] operand;

    for (genvar term = 0; term < TERMS; term++) begin : gen_operand
        assign operand[term]         = SUM_WIDTH'(product_this_held[term]);
        assign operand[TERMS + term] = SUM_WIDTH'(product_last_held[term]);
    end

    assign operand[2*TERMS] = {base_held, 6'b000000};

    // Rows of three to two per level
    for (genvar level = 0; level <= LEVELS; level++) begin : gen_tree
        logic [rows_at(level)-1:0][SUM_WIDTH-1:0] rows;

        if (level == 0) begin : gen_operands
            assign rows = operand;
        end else begin : gen_compress
            localparam int ABOVE  = rows_at(level - 1);
            localparam int ADDERS = ABOVE / 3;

            for (genvar adder = 0; adder < ADDERS; adder++) begin : gen_adder
                logic [SUM_WIDTH-1:0] a;
                logic [SUM_WIDTH-1:0] b;
                logic [SUM_WIDTH-1:0] c;

                assign a = gen_tree[level-1].rows[3*adder];
                assign b = gen_tree[level-1].rows[3*adder+1];
                assign c = gen_tree[level-1].rows[3*adder+2];

                assign rows[2*adder]   = a ^ b ^ c;
                assign rows[2*adder+1] = {(a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]), 1'b0};
            end

            for (genvar rest = 0; rest < ABOVE - 3 * ADDERS; rest++) begin : gen_rest
                assign rows[2*ADDERS+rest] = gen_tree[level-1].rows[3*ADDERS+rest];
            end
        end
    end

    // The sum holds S + 512 + 1024 * (START + offset), so its bits from 10 up
    // are START + offset + c.
    logic signed [POSITION_WIDTH-1:0] position;
    logic signed [POSITION_WIDTH-1:0] position_held;
    logic [2:0]                       width_early;
    logic [2:0]                       width_late;
    logic [3:0]                       gap;

    assign position = POSITION_WIDTH'((gen_tree[LEVELS].rows[0] + gen_tree[LEVELS].rows[1]) >> 10);

    always_ff @(posedge clk) begin
        position_held <= position;
        width_early   <= width_early_held;
        width_late    <= width_late_held;
        gap           <= gap_held;
    end

    // -----------------------------------------------------------------------------
    // Cycle i+6: sub-pulse placement and raster
    // -----------------------------------------------------------------------------

    function automatic logic [3:0] placed_start(input logic signed [POSITION_WIDTH:0] start, input logic [2:0] width);
        logic [4:0] limit;
        limit = 5'd16 - {2'b00, width};
        if (start < 0) begin
            return 4'd0;
        end else if (start > signed'({{(POSITION_WIDTH-4){1'b0}}, limit})) begin
            return limit[3:0];
        end else begin
            return start[3:0];
        end
    endfunction

    // A width of 0 gives no slots, whatever the start
    function automatic logic [SLOTS-1:0] sub_pulse(input logic [3:0] start, input logic [2:0] width);
        logic [SLOTS-1:0] ones;
        ones = SLOTS'((SLOTS'(1) << width) - SLOTS'(1));
        return ones << start;
    endfunction

    // Two sub-pulses
    logic signed [POSITION_WIDTH:0] early_position;
    logic signed [POSITION_WIDTH:0] late_position;

    assign early_position = (POSITION_WIDTH+1)'(position_held);
    assign late_position  = early_position + signed'({{(POSITION_WIDTH-3){1'b0}}, gap});

    assign slot_bits = sub_pulse(placed_start(early_position, width_early), width_early) | sub_pulse(placed_start(late_position, width_late), width_late);

endmodule
