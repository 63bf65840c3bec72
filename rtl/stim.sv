// =============================================================================
// stim.sv
// Drop stimulation block, top level
// =============================================================================

module stim
    import stim_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic [63:0]  row_tdata,
    input  logic         row_tvalid,
    input  logic         row_tlast,
    input  logic [23:0]  row_tuser,
    output logic         row_tready,

    input  logic [11:0]  apb_paddr,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic [127:0] rb_in,
    output logic [127:0] rb_out,

    output logic [127:0] pat_data,
    output logic         pat_valid,
    output logic         pat_last,
    output logic         pat_strobe,
    input  logic         pat_ready,

    input  logic         web_enc_a,
    input  logic         web_enc_b,
    input  logic         web_splice,

    input  logic         scan_en,
    input  logic         scan_mode,
    // Chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    assign scan_out = 8'd0;

    // -----------------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------------

    logic core_rst_n;
    logic apb_rst_n;

    reset_synchronizer u_core_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_rst_n)
    );

    reset_synchronizer u_apb_reset (
        .clk         (pclk),
        .reset_n_in  (presetn),
        .scan_mode   (scan_mode),
        .reset_n_out (apb_rst_n)
    );

    // -----------------------------------------------------------------------------
    // APB and registers
    // -----------------------------------------------------------------------------

    logic        apb_alive;
    logic        req_toggle;
    logic        req_write;
    logic [11:0] req_addr;
    logic [31:0] req_wdata;
    logic [3:0]  req_strb;
    logic        ack_toggle;
    logic [31:0] ack_rdata;
    logic        ack_error;
    logic        ack_commit;
    logic        apb_alive_held;
    logic        commit_seen;

    apb_bridge u_apb_bridge (
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_pstrb      (apb_pstrb),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .req_toggle     (req_toggle),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_strb       (req_strb),
        .ack_toggle     (ack_toggle),
        .ack_rdata      (ack_rdata),
        .ack_error      (ack_error),
        .ack_commit     (ack_commit),
        .apb_alive      (apb_alive),
        .apb_alive_held (apb_alive_held),
        .commit_seen    (commit_seen)
    );

    logic        run;
    logic [15:0] drop_period;
    logic [31:0] edges_per_row;
    logic [15:0] page_rows;
    logic [15:0] gap_rows;
    logic [15:0] band_base;
    logic [3:0]  band_shift;
    logic [15:0] exercise_interval;
    logic [31:0] xt_this;
    logic [31:0] xt_last;

    logic [1:0]  state;
    logic        running;
    logic        not_stopped;
    logic        start;
    logic        sweep_active;
    logic        drop_start;
    logic        print_period;
    logic        late;
    logic        skipped;
    logic        underrun;

    logic        moving;
    logic        band_valid;
    logic [5:0]  band;
    logic [5:0]  current_band;
    logic [15:0] edge_period;
    logic        discarded;
    logic        frame_error;
    logic        double_row_plan;
    logic        double_row_queue;
    logic        out_of_band;
    logic        encoder_error;
    logic        splice_seen;

    logic        tbl_request;
    logic        tbl_write;
    logic [1:0]  tbl_table;
    logic [8:0]  tbl_word;
    logic [31:0] tbl_wdata;
    logic [3:0]  tbl_mask;
    logic        tbl_done;

    logic [31:0]           waveform_dout0;
    logic [LANES-1:0][15:0] trim_dout;

    register_file u_register_file (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .apb_alive         (apb_alive),
        .req_toggle        (req_toggle),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .req_strb          (req_strb),
        .ack_toggle        (ack_toggle),
        .ack_rdata         (ack_rdata),
        .ack_error         (ack_error),
        .ack_commit        (ack_commit),
        .apb_alive_held    (apb_alive_held),
        .commit_seen       (commit_seen),
        .run               (run),
        .drop_period       (drop_period),
        .edges_per_row     (edges_per_row),
        .page_rows         (page_rows),
        .gap_rows          (gap_rows),
        .band_base         (band_base),
        .band_shift        (band_shift),
        .exercise_interval (exercise_interval),
        .xt_this           (xt_this),
        .xt_last           (xt_last),
        .state             (state),
        .sweep_active      (sweep_active),
        .moving            (moving),
        .band_valid        (band_valid),
        .current_band      (current_band),
        .edge_period       (edge_period),
        .start             (start),
        .drop_start        (drop_start),
        .print_period      (print_period),
        .late              (late),
        .skipped           (skipped),
        .underrun          (underrun),
        .discarded         (discarded),
        .double_row_plan   (double_row_plan),
        .double_row_queue  (double_row_queue),
        .out_of_band       (out_of_band),
        .encoder_error     (encoder_error),
        .splice            (splice_seen),
        .frame_error       (frame_error),
        .tbl_request       (tbl_request),
        .tbl_write         (tbl_write),
        .tbl_table         (tbl_table),
        .tbl_word          (tbl_word),
        .tbl_wdata         (tbl_wdata),
        .tbl_mask          (tbl_mask),
        .tbl_done          (tbl_done),
        .waveform_dout0    (waveform_dout0),
        .trim_low_dout0    ({trim_dout[1], trim_dout[0]}),
        .trim_high_dout0   ({trim_dout[5], trim_dout[4]})
    );

    // -----------------------------------------------------------------------------
    // Web side
    // -----------------------------------------------------------------------------

    logic             splice_level;
    logic [1:0]       consume;
    logic [1:0]       entry_valid;
    logic [1:0][16:0] entry_wait;
    logic [1:0][23:0] entry_tag;
    logic [1:0]       entry_gap;
    logic [23:0]      next_tag;

    encoder_interpolator u_encoder_interpolator (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .web_enc_a     (web_enc_a),
        .web_enc_b     (web_enc_b),
        .web_splice    (web_splice),
        .start         (start),
        .running       (not_stopped),
        .edges_per_row (edges_per_row),
        .page_rows     (page_rows),
        .gap_rows      (gap_rows),
        .band_base     (band_base),
        .band_shift    (band_shift),
        .drop_period   (drop_period),
        .consume       (consume),
        .splice_level  (splice_level),
        .moving        (moving),
        .edge_period   (edge_period),
        .band_valid    (band_valid),
        .band          (band),
        .encoder_error (encoder_error),
        .double_row    (double_row_queue),
        .entry_valid   (entry_valid),
        .entry_wait    (entry_wait),
        .entry_tag     (entry_tag),
        .entry_gap     (entry_gap),
        .next_tag      (next_tag)
    );

    logic        plan_cycle;
    logic        plan_print;
    logic [23:0] plan_tag;
    logic [3:0]  plan_offset;
    logic        plan_exercise;

    catch_scheduler u_catch_scheduler (
        .clk               (clk),
        .rst_n             (core_rst_n),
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
        .consume           (consume),
        .plan_print        (plan_print),
        .plan_tag          (plan_tag),
        .plan_offset       (plan_offset),
        .plan_exercise     (plan_exercise),
        .double_row        (double_row_plan),
        .out_of_band       (out_of_band),
        .splice_seen       (splice_seen)
    );

    // -----------------------------------------------------------------------------
    // Row ingress and buffer
    // -----------------------------------------------------------------------------

    logic        claim;
    logic        release_slot;
    logic        waiting_print_valid;
    logic [23:0] waiting_print_tag;
    logic        head_valid;
    logic [23:0] head_tag;
    logic [3:0]  head_slot;

    logic        buffer_csb0;
    logic        buffer_web0;
    logic [3:0]  buffer_wmask0;
    logic [8:0]  buffer_addr0;
    logic [63:0] buffer_din0;
    logic        buffer_csb1;
    logic [8:0]  buffer_addr1;
    logic [63:0] buffer_dout1;

    row_ingress u_row_ingress (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .row_tdata           (row_tdata),
        .row_tvalid          (row_tvalid),
        .row_tlast           (row_tlast),
        .row_tuser           (row_tuser),
        .row_tready          (row_tready),
        .running             (not_stopped),
        .claim               (claim),
        .release_slot        (release_slot),
        .waiting_print_valid (waiting_print_valid),
        .waiting_print_tag   (waiting_print_tag),
        .oldest_entry_valid  (entry_valid[0]),
        .oldest_entry_tag    (entry_tag[0]),
        .next_tag            (next_tag),
        .head_valid          (head_valid),
        .head_tag            (head_tag),
        .head_slot           (head_slot),
        .discarded           (discarded),
        .frame_error         (frame_error),
        .buffer_csb0         (buffer_csb0),
        .buffer_web0         (buffer_web0),
        .buffer_wmask0       (buffer_wmask0),
        .buffer_addr0        (buffer_addr0),
        .buffer_din0         (buffer_din0)
    );

    // Port 0 is write-only
    /* verilator lint_off PINCONNECTEMPTY */
    row_buffer u_row_buffer (
        .clk    (clk),
        .csb0   (buffer_csb0),
        .web0   (buffer_web0),
        .wmask0 (buffer_wmask0),
        .addr0  (buffer_addr0),
        .din0   (buffer_din0),
        .dout0  (),
        .csb1   (buffer_csb1),
        .addr1  (buffer_addr1),
        .dout1  (buffer_dout1)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // -----------------------------------------------------------------------------
    // Drop sequencer
    // -----------------------------------------------------------------------------

    logic        shadow_ready;
    logic        descriptor_busy;
    logic        swap_claim;
    logic        pop;
    logic        beat_queue_empty;

    logic        s2_valid;
    logic [7:0]  s2_group;
    logic        s2_first;
    logic        s2_last;
    logic        s2_print;
    logic        s2_exercise;
    logic        s2_swap;
    logic [3:0]  s2_offset;

    logic        wb_valid;
    logic [7:0]  wb_group;
    logic [31:0] wb_data;

    logic        history_csb0;
    logic        history_web0;
    logic [3:0]  history_wmask0;
    logic [7:0]  history_addr0;
    logic [31:0] history_din0;
    logic [31:0] history_dout0;
    logic        history_csb1;
    logic [7:0]  history_addr1;
    logic [31:0] history_dout1;

    logic        waveform_csb0;
    logic        trim_low_csb0;
    logic        trim_high_csb0;
    logic        table_web0;
    logic [3:0]  table_wmask0;
    logic [8:0]  table_addr0;
    logic [31:0] table_din0;
    logic        trim_csb1;
    logic [8:0]  trim_addr1;

    drop_sequencer u_drop_sequencer (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .run                 (run),
        .drop_period         (drop_period),
        .state               (state),
        .running             (running),
        .not_stopped         (not_stopped),
        .start               (start),
        .sweep_active        (sweep_active),
        .plan_cycle          (plan_cycle),
        .drop_start          (drop_start),
        .plan_print          (plan_print),
        .plan_tag            (plan_tag),
        .plan_offset         (plan_offset),
        .plan_exercise       (plan_exercise),
        .head_valid          (head_valid),
        .head_tag            (head_tag),
        .head_slot           (head_slot),
        .claim               (claim),
        .release_slot        (release_slot),
        .waiting_print_valid (waiting_print_valid),
        .waiting_print_tag   (waiting_print_tag),
        .shadow_ready        (shadow_ready),
        .descriptor_busy     (descriptor_busy),
        .swap_claim          (swap_claim),
        .pop                 (pop),
        .beat_queue_empty    (beat_queue_empty),
        .late                (late),
        .skipped             (skipped),
        .underrun            (underrun),
        .print_period        (print_period),
        .s2_valid            (s2_valid),
        .s2_group            (s2_group),
        .s2_first            (s2_first),
        .s2_last             (s2_last),
        .s2_print            (s2_print),
        .s2_exercise         (s2_exercise),
        .s2_swap             (s2_swap),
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
        .tbl_done            (tbl_done),
        .row_csb1            (buffer_csb1),
        .row_addr1           (buffer_addr1),
        .history_csb0        (history_csb0),
        .history_web0        (history_web0),
        .history_wmask0      (history_wmask0),
        .history_addr0       (history_addr0),
        .history_din0        (history_din0),
        .history_csb1        (history_csb1),
        .history_addr1       (history_addr1),
        .waveform_csb0       (waveform_csb0),
        .trim_low_csb0       (trim_low_csb0),
        .trim_high_csb0      (trim_high_csb0),
        .table_web0          (table_web0),
        .table_wmask0        (table_wmask0),
        .table_addr0         (table_addr0),
        .table_din0          (table_din0),
        .trim_csb1           (trim_csb1),
        .trim_addr1          (trim_addr1)
    );

    // -----------------------------------------------------------------------------
    // History, waveform and trim memories
    // -----------------------------------------------------------------------------

    sram_256x32 u_history (
        .clk0   (clk),
        .csb0   (history_csb0),
        .web0   (history_web0),
        .wmask0 (history_wmask0),
        .addr0  (history_addr0),
        .din0   (history_din0),
        .dout0  (history_dout0),
        .clk1   (clk),
        .csb1   (history_csb1),
        .addr1  (history_addr1),
        .dout1  (history_dout1)
    );

    logic        waveform_csb1;
    logic [8:0]  waveform_addr1;
    // Descriptor bits 31:22 are stored for read-back only
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] waveform_dout1;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_512x32 u_waveform_table (
        .clk0   (clk),
        .csb0   (waveform_csb0),
        .web0   (table_web0),
        .wmask0 (table_wmask0),
        .addr0  (table_addr0),
        .din0   (table_din0),
        .dout0  (waveform_dout0),
        .clk1   (clk),
        .csb1   (waveform_csb1),
        .addr1  (waveform_addr1),
        .dout1  (waveform_dout1)
    );

    sram_512x32 u_trim_low (
        .clk0   (clk),
        .csb0   (trim_low_csb0),
        .web0   (table_web0),
        .wmask0 (table_wmask0),
        .addr0  (table_addr0),
        .din0   (table_din0),
        .dout0  ({trim_dout[1], trim_dout[0]}),
        .clk1   (clk),
        .csb1   (trim_csb1),
        .addr1  (trim_addr1),
        .dout1  ({trim_dout[3], trim_dout[2]})
    );

    sram_512x32 u_trim_high (
        .clk0   (clk),
        .csb0   (trim_high_csb0),
        .web0   (table_web0),
        .wmask0 (table_wmask0),
        .addr0  (table_addr0),
        .din0   (table_din0),
        .dout0  ({trim_dout[5], trim_dout[4]}),
        .clk1   (clk),
        .csb1   (trim_csb1),
        .addr1  (trim_addr1),
        .dout1  ({trim_dout[7], trim_dout[6]})
    );

    // -----------------------------------------------------------------------------
    // Resolver, descriptors and engines
    // -----------------------------------------------------------------------------

    logic                                  s3_valid;
    logic                                  s3_first;
    logic                                  s3_last;
    logic [3:0]                            period_offset;
    logic [LANES+CROSSTALK_REACH-1:0][2:0] s3_class_this;
    logic [LANES+CROSSTALK_REACH-1:0][2:0] s3_class_last;

    conflict_resolver u_conflict_resolver (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .s2_valid      (s2_valid),
        .s2_group      (s2_group),
        .s2_first      (s2_first),
        .s2_last       (s2_last),
        .s2_print      (s2_print),
        .s2_exercise   (s2_exercise),
        .s2_offset     (s2_offset),
        .row_low_dout  (buffer_dout1[31:0]),
        .row_high_dout (buffer_dout1[63:32]),
        .history_dout0 (history_dout0),
        .history_dout1 (history_dout1),
        .wb_valid      (wb_valid),
        .wb_group      (wb_group),
        .wb_data       (wb_data),
        .s3_valid      (s3_valid),
        .s3_first      (s3_first),
        .s3_last       (s3_last),
        .period_offset (period_offset),
        .s3_class_this (s3_class_this),
        .s3_class_last (s3_class_last)
    );

    logic [LANES-1:0][13:0] lane_pulse;
    logic [WINDOW-1:0][7:0] energy_this;
    logic [WINDOW-1:0][7:0] energy_last;
    logic                   beat_valid;
    logic                   beat_last;
    logic [127:0]           beat_data;

    descriptor_bank u_descriptor_bank (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .start          (start),
        .running        (running),
        .band_valid     (band_valid),
        .band           (band),
        .swap_claim     (swap_claim),
        .s2_valid       (s2_valid),
        .s2_first       (s2_first),
        .s2_swap        (s2_swap),
        .s3_valid       (s3_valid),
        .s3_first       (s3_first),
        .s3_last        (s3_last),
        .s3_class_this  (s3_class_this),
        .s3_class_last  (s3_class_last),
        .waveform_csb1  (waveform_csb1),
        .waveform_addr1 (waveform_addr1),
        .waveform_dout1 (waveform_dout1[21:0]),
        .shadow_ready   (shadow_ready),
        .busy           (descriptor_busy),
        .current_band   (current_band),
        .lane_pulse     (lane_pulse),
        .energy_this    (energy_this),
        .energy_last    (energy_last),
        .beat_valid     (beat_valid),
        .beat_last      (beat_last)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        pulse_engine u_pulse_engine (
            .clk           (clk),
            .trim_dout     (trim_dout[lane]),
            .xt_this       (xt_this),
            .xt_last       (xt_last),
            .period_offset (period_offset),
            .lane_pulse    (lane_pulse[lane]),
            .energy_this   (energy_this[lane +: 2*CROSSTALK_REACH+1]),
            .energy_last   (energy_last[lane +: 2*CROSSTALK_REACH+1]),
            .slot_bits     (beat_data[16*lane +: 16])
        );
    end

    // -----------------------------------------------------------------------------
    // Pattern port and readback
    // -----------------------------------------------------------------------------

    pattern_output u_pattern_output (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_last   (beat_last),
        .drop_start  (drop_start),
        .pat_data    (pat_data),
        .pat_valid   (pat_valid),
        .pat_last    (pat_last),
        .pat_strobe  (pat_strobe),
        .pat_ready   (pat_ready),
        .pop         (pop),
        .queue_empty (beat_queue_empty)
    );

    readback_pipe u_readback_pipe (
        .clk    (clk),
        .rb_in  (rb_in),
        .rb_out (rb_out)
    );

endmodule
