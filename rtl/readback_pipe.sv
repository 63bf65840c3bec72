// =============================================================================
// readback_pipe.sv
// Two core-clock stages on the readback bus
// =============================================================================

module readback_pipe (
    input  logic         clk,
    input  logic [127:0] rb_in,
    output logic [127:0] rb_out
);

    // Stage 1 sits at rb_in and stage 2 at rb_out, a full cycle apart
    logic [127:0] stage_1;
    logic [127:0] stage_2;

    always_ff @(posedge clk) begin
        stage_1 <= rb_in;
        stage_2 <= stage_1;
    end

    assign rb_out = stage_2;

endmodule
