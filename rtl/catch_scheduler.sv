// =============================================================================
// catch_scheduler.sv
// Drop period plan and sub-drop offset
// =============================================================================

module catch_scheduler (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic             plan_cycle,
    input  logic [15:0]      drop_period,
    input  logic [15:0]      exercise_interval,
    input  logic [1:0]       entry_valid,
    input  logic [1:0][16:0] entry_wait,
    input  logic [1:0][23:0] entry_tag,
    input  logic [1:0]       entry_gap,
    input  logic             band_valid,
    input  logic             moving,
    input  logic             splice_level,
    output logic [1:0]       consume,
    output logic             plan_print,
    output logic [23:0]      plan_tag,
    output logic [3:0]       plan_offset,
    output logic             plan_exercise,
    output logic             double_row,
    output logic             out_of_band,
    output logic             splice_seen
);

    // -------------------------------------------------------------------------
    // Due entries
    // -------------------------------------------------------------------------

    // An entry's wait already counts to the drop start of the plan now formed
    logic [1:0] due;
    logic       one_due;
    logic       chosen;

    assign due[0]  = entry_valid[0] & (entry_wait[0] < {1'b0, drop_period});
    assign due[1]  = entry_valid[1] & (entry_wait[1] < {1'b0, drop_period});
    assign one_due = due[0] ^ due[1];
    assign chosen  = ~due[0];
    assign consume = due & {2{plan_cycle}};

    // -------------------------------------------------------------------------
    // Plan rules
    // -------------------------------------------------------------------------

    logic lone_row;
    logic print_rule;

    assign lone_row   = ~splice_level & one_due & ~entry_gap[chosen];
    assign print_rule = lone_row & band_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            double_row  <= 1'b0;
            out_of_band <= 1'b0;
            splice_seen <= 1'b0;
        end else begin
            double_row  <= plan_cycle & ~splice_level & (&due);
            out_of_band <= plan_cycle & lone_row & ~band_valid & moving;
            splice_seen <= plan_cycle & splice_level;
        end
    end

    // -------------------------------------------------------------------------
    // Exercise periods
    // -------------------------------------------------------------------------

    logic [15:0] exercise_count;
    logic [15:0] drop_number;
    logic        exercise_hit;

    assign drop_number  = exercise_count + 16'd1;
    assign exercise_hit = (exercise_interval != 16'd0) & (drop_number == exercise_interval);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exercise_count <= 16'd0;
        end else if (start) begin
            exercise_count <= 16'd0;
        end else if (plan_cycle) begin
            exercise_count <= exercise_hit ? 16'd0 : drop_number;
        end
    end

    // -------------------------------------------------------------------------
    // Plan register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_print    <= 1'b0;
            plan_exercise <= 1'b0;
        end else if (plan_cycle) begin
            plan_print    <= print_rule;
            plan_exercise <= exercise_hit;
        end
    end

    always_ff @(posedge clk) begin
        if (plan_cycle) begin
            plan_tag <= entry_tag[chosen];
        end
    end

    // -------------------------------------------------------------------------
    // Sub-drop offset
    // -------------------------------------------------------------------------

    // One compare-and-subtract step in the plan cycle and in each of the
    // three cycles after it
    logic [2:0]       divide_step;
    logic [15:0]      remainder;
    logic [1:0][16:0] wait_trial;
    logic [1:0]       wait_above;
    logic [1:0][15:0] wait_next;
    logic [16:0]      remainder_trial;
    logic             remainder_above;
    logic [15:0]      remainder_step;
    logic             above;
    logic [15:0]      remainder_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_step <= 3'b000;
        end else begin
            divide_step <= {divide_step[1:0], plan_cycle & print_rule};
        end
    end

    // Each source gets its own subtractor, fed straight from its register,
    // because a subtractor shared behind the entry mux waits for the due compare.
    // The select is placed after the remainder step, not on the trials, since
    // Yosys opt_share merges subtractors that feed one mux back into one.
    assign wait_trial[0]   = {entry_wait[0][15:0], 1'b0} - {1'b0, drop_period};
    assign wait_trial[1]   = {entry_wait[1][15:0], 1'b0} - {1'b0, drop_period};
    assign remainder_trial = {remainder, 1'b0} - {1'b0, drop_period};

    assign wait_above[0]   = ~wait_trial[0][16];
    assign wait_above[1]   = ~wait_trial[1][16];
    assign remainder_above = ~remainder_trial[16];

    assign wait_next[0]    = wait_above[0] ? wait_trial[0][15:0] : {entry_wait[0][14:0], 1'b0};
    assign wait_next[1]    = wait_above[1] ? wait_trial[1][15:0] : {entry_wait[1][14:0], 1'b0};
    assign remainder_step  = remainder_above ? remainder_trial[15:0] : {remainder[14:0], 1'b0};

    // Step select
    assign above          = plan_cycle ? wait_above[chosen] : remainder_above;
    assign remainder_next = plan_cycle ? wait_next[chosen] : remainder_step;

    always_ff @(posedge clk) begin
        remainder <= remainder_next;
    end

    // A catch plan keeps an offset of 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_offset <= 4'd0;
        end else if (plan_cycle) begin
            plan_offset <= {3'd0, above & print_rule};
        end else if (|divide_step) begin
            plan_offset <= {plan_offset[2:0], above};
        end
    end

endmodule
