// =============================================================================
// catch_miter.sv
// Catch scheduler against its previous revision
// =============================================================================

module catch_miter (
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
    input  logic             splice_level
);

    // -------------------------------------------------------------------------
    // Designs
    // -------------------------------------------------------------------------

    logic [1:0]  before_consume,       after_consume;
    logic        before_plan_print,    after_plan_print;
    logic [23:0] before_plan_tag,      after_plan_tag;
    logic [3:0]  before_plan_offset,   after_plan_offset;
    logic        before_plan_exercise, after_plan_exercise;
    logic        before_double_row,    after_double_row;
    logic        before_out_of_band,   after_out_of_band;
    logic        before_splice_seen,   after_splice_seen;

    catch_scheduler_before u_before (
        .clk               (clk),
        .rst_n             (rst_n),
        .start             (start),
        .plan_cycle        (plan_cycle),
        .drop_period       (drop_period),
        .exercise_interval (exercise_interval),
        .entry_valid       (entry_valid),
        .entry_wait        (entry_wait),
        .entry_tag         (entry_tag),
        .entry_gap         (entry_gap),
        .band_valid        (band_valid),
        .moving            (moving),
        .splice_level      (splice_level),
        .consume           (before_consume),
        .plan_print        (before_plan_print),
        .plan_tag          (before_plan_tag),
        .plan_offset       (before_plan_offset),
        .plan_exercise     (before_plan_exercise),
        .double_row        (before_double_row),
        .out_of_band       (before_out_of_band),
        .splice_seen       (before_splice_seen)
    );

    catch_scheduler u_after (
        .clk               (clk),
        .rst_n             (rst_n),
        .start             (start),
        .plan_cycle        (plan_cycle),
        .drop_period       (drop_period),
        .exercise_interval (exercise_interval),
        .entry_valid       (entry_valid),
        .entry_wait        (entry_wait),
        .entry_tag         (entry_tag),
        .entry_gap         (entry_gap),
        .band_valid        (band_valid),
        .moving            (moving),
        .splice_level      (splice_level),
        .consume           (after_consume),
        .plan_print        (after_plan_print),
        .plan_tag          (after_plan_tag),
        .plan_offset       (after_plan_offset),
        .plan_exercise     (after_plan_exercise),
        .double_row        (after_double_row),
        .out_of_band       (after_out_of_band),
        .splice_seen       (after_splice_seen)
    );

    // -------------------------------------------------------------------------
    // Start state
    // -------------------------------------------------------------------------

    // Both copies start in one common, otherwise free state, so that the
    // registers without a reset (plan_tag, remainder) hold the same value.
    logic powered = 1'b0;

    always_ff @(posedge clk) begin
        powered <= 1'b1;
    end

    always_comb begin
        if (!powered) begin
            assume (u_before.double_row     == u_after.double_row);
            assume (u_before.out_of_band    == u_after.out_of_band);
            assume (u_before.splice_seen    == u_after.splice_seen);
            assume (u_before.exercise_count == u_after.exercise_count);
            assume (u_before.plan_print     == u_after.plan_print);
            assume (u_before.plan_exercise  == u_after.plan_exercise);
            assume (u_before.plan_tag       == u_after.plan_tag);
            assume (u_before.divide_step    == u_after.divide_step);
            assume (u_before.remainder      == u_after.remainder);
            assume (u_before.plan_offset    == u_after.plan_offset);
        end
    end

    // -------------------------------------------------------------------------
    // Properties
    // -------------------------------------------------------------------------

    always_comb begin
        assert (before_consume       == after_consume);
        assert (before_plan_print    == after_plan_print);
        assert (before_plan_tag      == after_plan_tag);
        assert (before_plan_offset   == after_plan_offset);
        assert (before_plan_exercise == after_plan_exercise);
        assert (before_double_row    == after_double_row);
        assert (before_out_of_band   == after_out_of_band);
        assert (before_splice_seen   == after_splice_seen);
    end

endmodule
