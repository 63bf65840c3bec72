// =============================================================================
// apb_bridge.sv
// APB slave and toggle handshake to the core clock
// =============================================================================

// Each reset is also sampled as a level by the other domain
/* verilator lint_off SYNCASYNCNET */
module apb_bridge (
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        clk,
    input  logic        core_rst_n,
/* verilator lint_on SYNCASYNCNET */

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        req_toggle,
    output logic        req_write,
    output logic [11:0] req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_strb,
    input  logic        ack_toggle,
    input  logic [31:0] ack_rdata,
    input  logic        ack_error,
    input  logic        ack_commit,

    output logic        apb_alive,
    output logic        apb_alive_held,
    output logic        commit_seen
);

    // -----------------------------------------------------------------------------
    // Reset levels across the domains
    // -----------------------------------------------------------------------------

    logic core_alive;
    logic ack_seen;

    synchronizer #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_core_level (
        .clk     (pclk),
        .reset_n (apb_rst_n),
        .clear   (1'b0),
        .d       (core_rst_n),
        .q       (core_alive)
    );

    synchronizer #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_apb_level (
        .clk     (clk),
        .reset_n (core_rst_n),
        .clear   (1'b0),
        .d       (apb_rst_n),
        .q       (apb_alive)
    );

    // Table writes are carried out only after the APB side has completed them,
    // so this level and the commit synchronizer are not cleared by rst_n
    synchronizer #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_apb_level_held (
        .clk     (clk),
        .reset_n (1'b1),
        .clear   (1'b0),
        .d       (apb_rst_n),
        .q       (apb_alive_held)
    );

    // Three stages against the two of the core level, so a toggle that a core
    // reset causes is always masked by the level first
    synchronizer #(
        .STAGES      (3),
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk     (pclk),
        .reset_n (apb_rst_n),
        .clear   (!core_alive),
        .d       (ack_toggle),
        .q       (ack_seen)
    );

    // -----------------------------------------------------------------------------
    // Access control
    // -----------------------------------------------------------------------------

    logic selected;
    logic pending;
    logic launch;
    logic refuse;
    logic finish;

    // An access is taken in its setup cycle, or in its first access cycle if
    // the setup cycle fell within the APB reset
    assign selected = apb_psel & !pending & !(apb_penable & apb_pready);
    assign launch   = selected & core_alive;
    assign refuse   = (selected | pending) & !core_alive;
    assign finish   = pending & core_alive & (ack_seen == req_toggle);

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            pending    <= 1'b0;
            req_toggle <= 1'b0;
        end else if (!core_alive) begin
            pending    <= 1'b0;
            req_toggle <= 1'b0;
        end else if (launch) begin
            pending    <= 1'b1;
            req_toggle <= !req_toggle;
        end else if (finish) begin
            pending    <= 1'b0;
        end
    end

    // Held without reset so that an APB reset never disturbs a core access
    always_ff @(posedge pclk) begin
        if (launch) begin
            req_write <= apb_pwrite;
            req_addr  <= apb_paddr;
            req_wdata <= apb_pwdata;
            req_strb  <= apb_pstrb;
        end
    end

    // -----------------------------------------------------------------------------
    // Table write commit
    // -----------------------------------------------------------------------------

    logic commit_toggle;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            commit_toggle <= 1'b0;
        end else if (finish & ack_commit) begin
            commit_toggle <= !commit_toggle;
        end
    end

    synchronizer #(
        .STAGES      (3),
        .RESET_VALUE (1'b0)
    ) u_commit_sync (
        .clk     (clk),
        .reset_n (1'b1),
        .clear   (!apb_alive_held),
        .d       (commit_toggle),
        .q       (commit_seen)
    );

    // -----------------------------------------------------------------------------
    // Response
    // -----------------------------------------------------------------------------

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            apb_pready  <= refuse | finish;
            apb_pslverr <= refuse | (finish & ack_error);
            apb_prdata  <= finish ? ack_rdata : 32'd0;
        end
    end

endmodule
