// =============================================================================
// offset_miter.sv
// Resolver offset register against its stuck-enable mutant
// =============================================================================

// The mutant differs from the resolver only in the load enable of
// period_offset, which drives nothing but the pulse engines. There a group
// samples it into base_held in its cycle i+4, the slot bits of that sample
// reach beat_data in cycle i+6 together with the group's beat_valid, and
// pattern_output stores beat_data only while beat_valid is high. No other
// logic reads the register, and scan_out is tied low in the RTL. An output
// therefore depends on period_offset only in cycles in which descriptor_bank's
// s4_valid is high, so the two designs have equal outputs when the two
// registers agree in those cycles. The observed flop repeats s4_valid from
// s3_valid, and the property covers the s3_valid cycle as well. Every
// sequencer input is free, which admits any behaviour of the units around it.

module offset_miter #(
    parameter bit RESET_FIRST = 1'b1
)
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        run,
    input  logic [15:0] drop_period,
    input  logic        plan_print,
    input  logic [23:0] plan_tag,
    input  logic [3:0]  plan_offset,
    input  logic        plan_exercise,
    input  logic        head_valid,
    input  logic [23:0] head_tag,
    input  logic [3:0]  head_slot,
    input  logic        shadow_ready,
    input  logic        descriptor_busy,
    input  logic        pop,
    input  logic        beat_queue_empty,
    input  logic        tbl_request,
    input  logic        tbl_write,
    input  logic [1:0]  tbl_table,
    input  logic [8:0]  tbl_word,
    input  logic [31:0] tbl_wdata,
    input  logic [3:0]  tbl_mask,

    input  logic [31:0] row_low_dout,
    input  logic [31:0] row_high_dout,
    input  logic [31:0] history_dout0,
    input  logic [31:0] history_dout1
);

    // -----------------------------------------------------------------------------
    // Group issue
    // -----------------------------------------------------------------------------

    logic        s2_valid;
    logic [7:0]  s2_group;
    logic        s2_first;
    logic        s2_last;
    logic        s2_print;
    logic        s2_exercise;
    logic [3:0]  s2_offset;

    logic        wb_valid;
    logic [7:0]  wb_group;
    logic [31:0] wb_data;

    drop_sequencer u_drop_sequencer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .run                 (run),
        .drop_period         (drop_period),
        .state               (),
        .running             (),
        .not_stopped         (),
        .start               (),
        .sweep_active        (),
        .plan_cycle          (),
        .drop_start          (),
        .plan_print          (plan_print),
        .plan_tag            (plan_tag),
        .plan_offset         (plan_offset),
        .plan_exercise       (plan_exercise),
        .head_valid          (head_valid),
        .head_tag            (head_tag),
        .head_slot           (head_slot),
        .claim               (),
        .release_slot        (),
        .waiting_print_valid (),
        .waiting_print_tag   (),
        .shadow_ready        (shadow_ready),
        .descriptor_busy     (descriptor_busy),
        .swap_claim          (),
        .pop                 (pop),
        .beat_queue_empty    (beat_queue_empty),
        .late                (),
        .skipped             (),
        .underrun            (),
        .print_period        (),
        .s2_valid            (s2_valid),
        .s2_group            (s2_group),
        .s2_first            (s2_first),
        .s2_last             (s2_last),
        .s2_print            (s2_print),
        .s2_exercise         (s2_exercise),
        .s2_swap             (),
        .s2_offset           (s2_offset),
        .wb_valid            (wb_valid),
        .wb_group            (wb_group),
        .wb_data             (wb_data),
        .tbl_request         (tbl_request),
        .tbl_write           (tbl_write),
        .tbl_table           (tbl_table),
        .tbl_word            (tbl_word),
        .tbl_wdata           (tbl_wdata),
        .tbl_mask            (tbl_mask),
        .tbl_done            (),
        .row_csb1            (),
        .row_addr1           (),
        .history_csb0        (),
        .history_web0        (),
        .history_wmask0      (),
        .history_addr0       (),
        .history_din0        (),
        .history_csb1        (),
        .history_addr1       (),
        .waveform_csb0       (),
        .trim_low_csb0       (),
        .trim_high_csb0      (),
        .table_web0          (),
        .table_wmask0        (),
        .table_addr0         (),
        .table_din0          (),
        .trim_csb1           (),
        .trim_addr1          ()
    );

    // -----------------------------------------------------------------------------
    // Resolver and mutant
    // -----------------------------------------------------------------------------

    logic       design_s3_valid;
    logic [3:0] design_offset;
    logic [3:0] mutant_offset;

    conflict_resolver u_design (
        .clk           (clk),
        .rst_n         (rst_n),
        .s2_valid      (s2_valid),
        .s2_group      (s2_group),
        .s2_first      (s2_first),
        .s2_last       (s2_last),
        .s2_print      (s2_print),
        .s2_exercise   (s2_exercise),
        .s2_offset     (s2_offset),
        .row_low_dout  (row_low_dout),
        .row_high_dout (row_high_dout),
        .history_dout0 (history_dout0),
        .history_dout1 (history_dout1),
        .wb_valid      (wb_valid),
        .wb_group      (wb_group),
        .wb_data       (wb_data),
        .s3_valid      (design_s3_valid),
        .s3_first      (),
        .s3_last       (),
        .period_offset (design_offset),
        .s3_class_this (),
        .s3_class_last ()
    );

    conflict_resolver_mutant u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .s2_valid      (s2_valid),
        .s2_group      (s2_group),
        .s2_first      (s2_first),
        .s2_last       (s2_last),
        .s2_print      (s2_print),
        .s2_exercise   (s2_exercise),
        .s2_offset     (s2_offset),
        .row_low_dout  (row_low_dout),
        .row_high_dout (row_high_dout),
        .history_dout0 (history_dout0),
        .history_dout1 (history_dout1),
        .wb_valid      (),
        .wb_group      (),
        .wb_data       (),
        .s3_valid      (),
        .s3_first      (),
        .s3_last       (),
        .period_offset (mutant_offset),
        .s3_class_this (),
        .s3_class_last ()
    );

    // -----------------------------------------------------------------------------
    // Engine sample stage
    // -----------------------------------------------------------------------------

    logic observed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            observed <= 1'b0;
        end else begin
            observed <= design_s3_valid;
        end
    end

    // -----------------------------------------------------------------------------
    // Start state
    // -----------------------------------------------------------------------------

    // Registers without a reset start at any value, independently in the two
    // copies, and the core reset is asserted in the first cycle.
    logic powered = 1'b0;

    always_ff @(posedge clk) begin
        powered <= 1'b1;
    end

    always_comb begin
        if (RESET_FIRST && !powered) begin
            assume (!rst_n);
        end
    end

    // -----------------------------------------------------------------------------
    // Properties
    // -----------------------------------------------------------------------------

    always_comb begin
        if (design_s3_valid || observed) begin
            assert (design_offset == mutant_offset);
        end
    end

endmodule
