// =============================================================================
// pattern_output.sv
// Eight-beat queue to the driver array
// =============================================================================

module pattern_output (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         beat_valid,
    input  logic [127:0] beat_data,
    input  logic         beat_last,
    input  logic         drop_start,

    output logic [127:0] pat_data,
    output logic         pat_valid,
    output logic         pat_last,
    output logic         pat_strobe,
    input  logic         pat_ready,

    output logic         pop,
    output logic         queue_empty
);

    localparam int DEPTH = 8;

    // -----------------------------------------------------------------------------
    // Occupancy
    // -----------------------------------------------------------------------------

    // Thermometer code: entry k holds a beat while filled[k] is set
    logic [DEPTH-1:0] filled;
    logic [DEPTH-1:0] load;

    assign pop = filled[0] & pat_ready;

    always_comb begin
        for (int k = 0; k < DEPTH; k++) begin
            if (pop) begin
                load[k] = beat_valid & filled[k] & ((k == DEPTH - 1) ? 1'b1 : !filled[(k + 1) % DEPTH]);
            end else begin
                load[k] = beat_valid & !filled[k] & ((k == 0) ? 1'b1 : filled[(k + DEPTH - 1) % DEPTH]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= '0;
        end else if (pop & !beat_valid) begin
            filled <= filled >> 1;
        end else if (beat_valid & !pop) begin
            filled <= {filled[DEPTH-2:0], 1'b1};
        end
    end

    // -----------------------------------------------------------------------------
    // Beat store, head at entry 0
    // -----------------------------------------------------------------------------

    logic [DEPTH-1:0][127:0] entry;
    logic [DEPTH-1:0]        entry_last;

    always_ff @(posedge clk) begin
        for (int k = 0; k < DEPTH - 1; k++) begin
            if (load[k]) begin
                entry[k] <= beat_data;
            end else if (pop) begin
                entry[k] <= entry[k + 1];
            end
        end
        if (load[DEPTH-1]) begin
            entry[DEPTH-1] <= beat_data;
        end
    end

    // The last flags are reset so that pat_last is never unknown
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_last <= '0;
        end else begin
            for (int k = 0; k < DEPTH - 1; k++) begin
                if (load[k]) begin
                    entry_last[k] <= beat_last;
                end else if (pop) begin
                    entry_last[k] <= entry_last[k + 1];
                end
            end
            if (load[DEPTH-1]) begin
                entry_last[DEPTH-1] <= beat_last;
            end
        end
    end

    assign pat_valid   = filled[0];
    assign pat_last    = entry_last[0];
    assign pat_data    = entry[0];
    assign pat_strobe  = drop_start;
    assign queue_empty = !filled[0];

endmodule
