/* =============================================================================
   mislabeled_cells.lib
   Cells whose names hide a four-input term
   ============================================================================= */
library ("mislabeled_cells") {
    cell ("sky130_fd_sc_hd__a21o_1") {
        area : 7.5;
        pin ("A1") { direction : input; }
        pin ("A2") { direction : input; }
        pin ("B1") { direction : input; }
        pin ("X") { direction : output; function : "(A1&A2&B1)"; }
    }
    cell ("sky130_fd_sc_hd__wideand_1") {
        area : 8.8;
        pin ("A") { direction : input; }
        pin ("B") { direction : input; }
        pin ("C") { direction : input; }
        pin ("D") { direction : input; }
        pin ("X") { direction : output; function : "(A&B&C&D)"; }
    }
    cell ("sky130_fd_sc_hd__inv_1") {
        area : 3.75;
        pin ("A") { direction : input; }
        pin ("Y") { direction : output; function : "!A"; }
    }
}
