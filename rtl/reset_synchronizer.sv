// =============================================================================
// reset_synchronizer.sv
// Asynchronous assert, synchronous release, scan bypass
// =============================================================================

module reset_synchronizer (
    input  logic clk,
    input  logic reset_n_in,
    input  logic scan_mode,
    output logic reset_n_out
);

    logic [1:0] stages;

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // Scan mode hands the reset pin straight to the domain so testers control it
    assign reset_n_out = scan_mode ? reset_n_in : stages[1];

endmodule
