// =============================================================================
// row_ingress.sv
// Row stream sink, row slots and stale-row discard
// =============================================================================

module row_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [63:0] row_tdata,
    input  logic        row_tvalid,
    input  logic        row_tlast,
    input  logic [23:0] row_tuser,
    output logic        row_tready,
    input  logic        running,
    input  logic        claim,
    input  logic        release_slot,
    input  logic        waiting_print_valid,
    input  logic [23:0] waiting_print_tag,
    input  logic        oldest_entry_valid,
    input  logic [23:0] oldest_entry_tag,
    input  logic [23:0] next_tag,
    output logic        head_valid,
    output logic [23:0] head_tag,
    output logic [3:0]  head_slot,
    output logic        discarded,
    output logic        frame_error,
    output logic        buffer_csb0,
    output logic        buffer_web0,
    output logic [3:0]  buffer_wmask0,
    output logic [8:0]  buffer_addr0,
    output logic [63:0] buffer_din0
);

    // -------------------------------------------------------------------------
    // Beat acceptance and framing
    // -------------------------------------------------------------------------

    logic [4:0] write_pointer;
    logic [4:0] beat;
    logic       overlong;
    logic       accept;
    logic       row_end;
    logic       row_whole;

    assign accept    = row_tvalid & row_tready;
    assign row_end   = accept & row_tlast;
    assign row_whole = (&beat) & ~overlong;

    // A row that runs past beat 31 is marked, so a wrapped beat count cannot
    // make its closing beat look like beat 31
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat     <= 5'd0;
            overlong <= 1'b0;
        end else if (accept) begin
            beat     <= row_tlast ? 5'd0 : beat + 5'd1;
            overlong <= ~row_tlast & (overlong | (&beat));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_error <= 1'b0;
        end else begin
            frame_error <= row_end & ~row_whole;
        end
    end

    // -------------------------------------------------------------------------
    // Row buffer writes
    // -------------------------------------------------------------------------

    logic write_n;
    logic write_strobe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_n      <= 1'b1;
            write_strobe <= 1'b0;
        end else begin
            write_n      <= ~accept;
            write_strobe <= accept;
        end
    end

    always_ff @(posedge clk) begin
        buffer_addr0 <= {write_pointer[3:0], beat};
        buffer_din0  <= row_tdata;
    end

    assign buffer_csb0   = write_n;
    assign buffer_web0   = write_n;
    assign buffer_wmask0 = {4{write_strobe}};

    // -------------------------------------------------------------------------
    // Slot tags
    // -------------------------------------------------------------------------

    // Each slot's tag is loaded once per row, so its flops sit behind their
    // own clock gate instead of a load multiplexer
    logic              tag_write;
    logic [15:0][23:0] slot_tag;
    logic [4:0]        head_pointer;

    assign tag_write = accept & (beat == 5'd0);

    for (genvar slot = 0; slot < 16; slot++) begin : gen_slot
        logic        tag_clock;
        logic [23:0] tag;

        clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (tag_write & (write_pointer[3:0] == slot)),
            .test_enable (scan_en),
            .gated_clk   (tag_clock)
        );

        always_ff @(posedge tag_clock) begin
            tag <= row_tuser;
        end

        assign slot_tag[slot] = tag;
    end

    // The head tag comes from a register loaded each cycle with the tag of the
    // slot that heads the ring in the next cycle. Both candidates, the head
    // slot and the one after it, are selected by the head pointer alone, so
    // the late claim and discard only pick one of two. A slot's tag is written
    // at its row's first beat, at least 31 cycles before the row is committed
    // and the slot can head the ring as a valid row, and never while the slot
    // holds a row, so the register holds the head slot's tag whenever
    // head_valid is set.
    logic [3:0]  head_after;
    logic [23:0] head_tag_q;
    logic        head_step;

    assign head_after = head_pointer[3:0] + 4'd1;

    always_ff @(posedge clk) begin
        head_tag_q <= head_step ? slot_tag[head_after] : slot_tag[head_pointer[3:0]];
    end

    assign head_slot  = head_pointer[3:0];
    assign head_tag   = head_tag_q;
    assign head_valid = (head_pointer != write_pointer);

    // -------------------------------------------------------------------------
    // Stale rows
    // -------------------------------------------------------------------------

    logic [23:0] open_tag;
    logic [7:0]  page_distance;
    logic        stale;
    logic        discard;

    assign open_tag      = waiting_print_valid ? waiting_print_tag :
                           oldest_entry_valid  ? oldest_entry_tag  :
                                                 next_tag;
    assign page_distance = head_tag[23:16] - open_tag[23:16];
    assign stale         = page_distance[7] | ((page_distance == 8'd0) & (head_tag[15:0] < open_tag[15:0]));
    assign discard       = running & head_valid & stale & ~claim;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarded <= 1'b0;
        end else begin
            discarded <= discard;
        end
    end

    // -------------------------------------------------------------------------
    // Slot ring
    // -------------------------------------------------------------------------

    logic [4:0] print_pointer;
    logic       print_busy;
    logic       row_commit;
    logic [4:0] write_step;
    logic [4:0] head_next;
    logic [4:0] print_next;
    logic       print_busy_next;
    logic [4:0] tail_next;
    logic       discard_idle;
    logic [4:0] tail_claimed;
    logic [4:0] tail_idle;
    logic       full_hold;
    logic       full_step;

    assign row_commit      = row_end & row_whole;
    assign write_step      = write_pointer + 5'd1;
    assign head_step       = claim | discard;
    assign head_next       = head_pointer + {4'd0, head_step};
    assign print_next      = claim ? head_pointer : print_pointer;
    assign print_busy_next = claim | (print_busy & ~release_slot);
    assign tail_next       = print_busy_next ? print_next : head_next;

    // Both outcomes of a closing beat and of the sequencer's claim are
    // prepared, so the stream inputs and the late claim only pick one
    assign discard_idle = running & head_valid & stale;
    assign tail_claimed = head_pointer;
    assign tail_idle    = (print_busy & ~release_slot) ? print_pointer : head_pointer + {4'd0, discard_idle};
    assign full_hold    = claim ? ((write_pointer ^ tail_claimed) == 5'b10000)
                                : ((write_pointer ^ tail_idle)    == 5'b10000);
    assign full_step    = claim ? ((write_step ^ tail_claimed) == 5'b10000)
                                : ((write_step ^ tail_idle)    == 5'b10000);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            head_pointer  <= 5'd0;
            print_pointer <= 5'd0;
            print_busy    <= 1'b0;
            row_tready    <= 1'b0;
        end else begin
            write_pointer <= row_commit ? write_step : write_pointer;
            head_pointer  <= head_next;
            print_pointer <= print_next;
            print_busy    <= print_busy_next;
            row_tready    <= ~(row_commit ? full_step : full_hold);
        end
    end

endmodule
