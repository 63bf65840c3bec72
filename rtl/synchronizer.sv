// =============================================================================
// synchronizer.sv
// Flop chain for one asynchronous bit
// =============================================================================

module synchronizer #(
    parameter int   STAGES      = 2,
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic reset_n,
    input  logic clear,
    input  logic d,
    output logic q
);

    logic [STAGES-1:0] stages;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stages <= {STAGES{RESET_VALUE}};
        end else if (clear) begin
            stages <= {STAGES{RESET_VALUE}};
        end else begin
            stages <= {stages[STAGES-2:0], d};
        end
    end

    assign q = stages[STAGES-1];

endmodule
