// =============================================================================
// encoder_interpolator.sv
// Quadrature decode, edge period, row placement, band
// =============================================================================

module encoder_interpolator (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             web_enc_a,
    input  logic             web_enc_b,
    input  logic             web_splice,
    input  logic             start,
    input  logic             running,
    input  logic [31:0]      edges_per_row,
    input  logic [15:0]      page_rows,
    input  logic [15:0]      gap_rows,
    input  logic [15:0]      band_base,
    input  logic [3:0]       band_shift,
    input  logic [15:0]      drop_period,
    input  logic [1:0]       consume,
    output logic             splice_level,
    output logic             moving,
    output logic [15:0]      edge_period,
    output logic             band_valid,
    output logic [5:0]       band,
    output logic             encoder_error,
    output logic             double_row,
    output logic [1:0]       entry_valid,
    output logic [1:0][16:0] entry_wait,
    output logic [1:0][23:0] entry_tag,
    output logic [1:0]       entry_gap,
    output logic [23:0]      next_tag
);

    // -------------------------------------------------------------------------
    // Input synchronizers
    // -------------------------------------------------------------------------

    logic enc_a;
    logic enc_b;

    synchronizer u_sync_enc_a (
        .clk     (clk),
        .reset_n (rst_n),
        .clear   (1'b0),
        .d       (web_enc_a),
        .q       (enc_a)
    );

    synchronizer u_sync_enc_b (
        .clk     (clk),
        .reset_n (rst_n),
        .clear   (1'b0),
        .d       (web_enc_b),
        .q       (enc_b)
    );

    synchronizer u_sync_splice (
        .clk     (clk),
        .reset_n (rst_n),
        .clear   (1'b0),
        .d       (web_splice),
        .q       (splice_level)
    );

    // -------------------------------------------------------------------------
    // Quadrature decode
    // -------------------------------------------------------------------------

    logic enc_a_last;
    logic enc_b_last;
    logic change_a;
    logic change_b;
    logic single_change;
    logic step_forward;
    logic step_backward;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enc_a_last <= 1'b0;
            enc_b_last <= 1'b0;
        end else begin
            enc_a_last <= enc_a;
            enc_b_last <= enc_b;
        end
    end

    assign change_a      = enc_a ^ enc_a_last;
    assign change_b      = enc_b ^ enc_b_last;
    assign single_change = change_a ^ change_b;

    // Forward order 00, 10, 11, 01: A leads
    assign step_forward  = single_change & (enc_a ^ enc_b ^ change_b);
    assign step_backward = single_change & ~(enc_a ^ enc_b ^ change_b);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            encoder_error <= 1'b0;
        end else begin
            encoder_error <= change_a & change_b;
        end
    end

    // -------------------------------------------------------------------------
    // Reverse count and net forward edges
    // -------------------------------------------------------------------------

    logic [15:0] reverse_count;
    logic        reverse_empty;
    logic        reverse_full;
    logic        net_forward;

    assign reverse_empty = (reverse_count == 16'd0);
    assign reverse_full  = &reverse_count;
    assign net_forward   = step_forward & reverse_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reverse_count <= 16'd0;
        end else if ((step_backward & ~reverse_full) | (step_forward & ~reverse_empty)) begin
            reverse_count <= reverse_count + {{15{step_forward}}, 1'b1};
        end
    end

    // -------------------------------------------------------------------------
    // Edge period and motion
    // -------------------------------------------------------------------------

    logic [15:0] edge_count;
    logic        edge_count_full;
    logic        edge_timeout;

    assign edge_count_full = &edge_count;

    // The count rises by one a cycle from 1, so it meets twice the period
    // exactly before it can pass it
    assign edge_timeout    = edge_count_full | ({1'b0, edge_count} == {edge_period, 1'b0});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_count <= 16'hFFFF;
        end else if (net_forward) begin
            edge_count <= 16'd1;
        end else if (!edge_count_full) begin
            edge_count <= edge_count + 16'd1;
        end
    end

    logic [15:0] period_next;
    logic        moving_next;

    assign period_next = net_forward ? edge_count : edge_period;
    assign moving_next = net_forward ? ~edge_count_full : (moving & ~edge_timeout);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_period <= 16'hFFFF;
            moving      <= 1'b0;
        end else begin
            edge_period <= period_next;
            moving      <= moving_next;
        end
    end

    // -------------------------------------------------------------------------
    // Web-speed band
    // -------------------------------------------------------------------------

    // Registered from the edge period and motion of the cycle before
    logic [16:0] band_offset;
    logic [15:0] band_scaled;

    assign band_offset = {1'b0, edge_period} - {1'b0, band_base};
    assign band_scaled = band_offset[15:0] >> band_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_valid <= 1'b0;
            band       <= 6'd0;
        end else begin
            band_valid <= moving & ~band_offset[16] & (band_scaled[15:6] == 10'd0);
            band       <= band_scaled[5:0];
        end
    end

    // -------------------------------------------------------------------------
    // Row distance
    // -------------------------------------------------------------------------

    logic [31:0] distance;
    logic        place_row;
    logic [16:0] fraction_sum;
    logic [15:0] whole_next;

    assign place_row    = net_forward & running & ~start & (distance[31:16] == 16'd0);
    assign fraction_sum = {1'b0, distance[15:0]} + {1'b0, edges_per_row[15:0]};

    always_comb begin
        if (!place_row) begin
            whole_next = distance[31:16] - 16'd1;
        end else if (fraction_sum[16]) begin
            whole_next = edges_per_row[31:16];
        end else begin
            whole_next = edges_per_row[31:16] - 16'd1;
        end
    end

    // D + EDGES_PER_ROW - 1.0 when a row is placed, D - 1.0 otherwise
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance <= 32'd0;
        end else if (start) begin
            distance <= 32'd0;
        end else if (net_forward && running) begin
            distance[31:16] <= whole_next;
            distance[15:0]  <= place_row ? fraction_sum[15:0] : distance[15:0];
        end
    end

    // -------------------------------------------------------------------------
    // Placement delay
    // -------------------------------------------------------------------------

    logic [1:0]  place_stage;
    logic [15:0] fraction;
    logic [15:0] period;
    logic [15:0] product_low;
    logic [7:0]  product_unused;
    logic [23:0] product_high;
    logic [16:0] arrival_wait;
    logic [7:0]  arrival_unused;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            place_stage <= 2'd0;
        end else if (start) begin
            place_stage <= 2'd0;
        end else begin
            place_stage <= {place_stage[0], place_row};
        end
    end

    // The period operand is 0 except at a placement, so the multiplier is
    // quiet between edges and a stopped web gives a delay of 0
    always_ff @(posedge clk) begin
        fraction <= distance[15:0];
        period   <= edge_count & {16{place_row & ~edge_count_full}};
    end

    // Two 16 x 8 halves
    always_ff @(posedge clk) begin
        {product_low, product_unused} <= fraction * period[7:0];
        product_high                  <= fraction * period[15:8];
    end

    // An entry counts the cycles from the drop start four cycles ahead to its
    // print time, so it is first seen in E+3 holding delay + DROP_PERIOD + 1
    assign {arrival_wait, arrival_unused} = {1'b0, product_high} + {9'd0, product_low} + {1'b0, drop_period, 8'd0} + 25'h100;

    // -------------------------------------------------------------------------
    // Position tags
    // -------------------------------------------------------------------------

    logic        place_done;
    logic [7:0]  tag_page;
    logic [15:0] tag_index;
    logic [16:0] page_length;
    logic [16:0] index_after;
    logic        page_end;
    logic        index_gap;

    assign place_done  = place_stage[1];
    assign page_length = {1'b0, page_rows} + {1'b0, gap_rows};
    assign index_after = {1'b0, tag_index} + 17'd1;
    assign page_end    = index_after[16] | (index_after == page_length);
    assign next_tag    = {tag_page, tag_index};

    // The index counts up by one from 0, so it reaches PAGE_ROWS exactly before
    // it passes it. PAGE_ROWS changes only while stopped and a start loads the
    // flag again, so the flag replaces a magnitude compare on the append path.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_page  <= 8'd0;
            tag_index <= 16'd0;
            index_gap <= 1'b1;
        end else if (start) begin
            tag_page  <= 8'd0;
            tag_index <= 16'd0;
            index_gap <= (page_rows == 16'd0);
        end else if (place_done) begin
            tag_page  <= tag_page + {7'd0, page_end};
            tag_index <= page_end ? 16'd0 : index_after[15:0];
            index_gap <= page_end ? (page_rows == 16'd0) : (index_gap | (index_after == {1'b0, page_rows}));
        end
    end

    // -------------------------------------------------------------------------
    // Due queue
    // -------------------------------------------------------------------------

    logic [1:0]       keep;
    logic             queue_full;
    logic             append;
    logic             arrival_gap;
    logic [1:0]       edge_stage;
    logic             edge_done;
    logic [16:0]      latest_wait;
    logic [1:0][16:0] wait_count;
    logic [1:0][16:0] wait_left;

    assign keep         = entry_valid & ~consume;
    assign queue_full   = &keep;
    assign append       = place_done & ~queue_full;
    assign arrival_gap  = index_gap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_stage <= 2'd0;
        end else begin
            edge_stage <= {edge_stage[0], net_forward};
        end
    end

    // A queued position lies before the next edge after its own, so each
    // edge caps the queued waits at a zero-delay placement's and positions
    // fall due in order even when the web speeds up
    assign edge_done   = edge_stage[1];
    assign latest_wait = {1'b0, drop_period} + 17'd1;

    // Waits are consumed before they reach 0 while plans are formed
    assign wait_count[0] = entry_wait[0] - 17'd1;
    assign wait_count[1] = entry_wait[1] - 17'd1;
    assign wait_left[0]  = (edge_done && (wait_count[0] > latest_wait)) ? latest_wait : wait_count[0];
    assign wait_left[1]  = (edge_done && (wait_count[1] > latest_wait)) ? latest_wait : wait_count[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            double_row  <= 1'b0;
        end else if (start) begin
            entry_valid <= 2'b00;
            double_row  <= 1'b0;
        end else begin
            entry_valid[0] <= keep[0] | keep[1] | append;
            entry_valid[1] <= queue_full | (append & (keep[0] | keep[1]));
            double_row     <= place_done & queue_full;
        end
    end

    // Entry 1 moves up when entry 0 leaves alone
    always_ff @(posedge clk) begin
        if (keep[0]) begin
            entry_wait[0] <= wait_left[0];
            entry_tag[0]  <= entry_tag[0];
            entry_gap[0]  <= entry_gap[0];
        end else if (keep[1]) begin
            entry_wait[0] <= wait_left[1];
            entry_tag[0]  <= entry_tag[1];
            entry_gap[0]  <= entry_gap[1];
        end else begin
            entry_wait[0] <= arrival_wait;
            entry_tag[0]  <= next_tag;
            entry_gap[0]  <= arrival_gap;
        end

        if (queue_full) begin
            entry_wait[1] <= wait_left[1];
            entry_tag[1]  <= entry_tag[1];
            entry_gap[1]  <= entry_gap[1];
        end else begin
            entry_wait[1] <= arrival_wait;
            entry_tag[1]  <= next_tag;
            entry_gap[1]  <= arrival_gap;
        end
    end

endmodule
