// =============================================================================
// stim_pkg.sv
// Block-wide sizes and crosstalk reach
// =============================================================================

package stim_pkg;

    // Each unit uses only the sizes it needs
    /* verilator lint_off UNUSEDPARAM */

    localparam int CROSSTALK_REACH = 1;

    localparam int NOZZLES = 2048;
    localparam int GROUPS  = 256;
    localparam int LANES   = 8;
    localparam int SLOTS   = 16;

    // Nozzles 8g-R to 8g+7+R seen by the engines of group g
    localparam int WINDOW = LANES + 2 * CROSSTALK_REACH;

    /* verilator lint_on UNUSEDPARAM */

endpackage
