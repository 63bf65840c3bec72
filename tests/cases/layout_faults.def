# =============================================================================
# layout_faults.def
# Placed cells with banned, unknown and unlisted cells
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stim ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12880 16320 ) ;

ROW ROW_0 unithd 920 2720 N DO 24 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 920 5440 FS DO 24 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 920 8160 N DO 24 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 920 10880 FS DO 24 BY 1 STEP 460 0 ;

COMPONENTS 14 ;
    - u_core.state_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 920 2720 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 10580 2720 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_2
      + SOURCE DIST + PLACED ( 11040 2720 ) N ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_16 + SOURCE TIMING + PLACED ( 920 5440 ) FS ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 10120 5440 ) FS ;
    - u_core.spare stim_spare_1 + PLACED ( 10580 5440 ) FS ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + SOURCE TIMING + PLACED ( 920 8160 ) N ;
    - hold2 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 4600 8160 ) N ;
    - hold3 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 6440 8160 ) N ;
    - delay_fix_1 sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 8280 8160 ) N ;
    - u_core._10_ sky130_fd_sc_hd__nand2_1 + PLACED ( 10120 8160 ) N ;
    - u_core._11_ sky130_fd_sc_hd__nand2_1 + PLACED ( 920 10880 ) FS ;
    - ANTENNA_0 sky130_fd_sc_hd__diode_2 + SOURCE DIST + PLACED ( 2300 10880 ) FS ;
    - u_core._12_ sky130_fd_sc_hd__inv_1 + PLACED ( 3220 10880 ) FS ;
END COMPONENTS

END DESIGN
