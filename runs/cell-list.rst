==============================
Cell list of the final netlist
==============================

This file is written by ``scripts/cell_list.py`` (``make cells-report``). It lists the layout ``build/flow/results/sky130hd/stim/base/6_final.def`` of the run eighth-pass-a, written from the routed database ``build/flow/results/sky130hd/stim/base/6_final.odb`` (SHA-256 ``d4822949915d1cbe``). The approval of each cell is that of ``scripts/layout_report.py cells`` against the approved list that ``scripts/approved_cells.py`` builds from the kit library.

1 Summary
=========

The layout holds 330,381 instances of 194 cell types, of which 192 are standard cells and 2 are SRAM macros. No cell type is outside the approved list.

The table gives the instances by class.

.. table:: Instances by class

   ================  =========  =============
   Class             Count      Area (um2)
   ================  =========  =============
   flops             4,943      136,752.4
   clock gates       51         1,148.6
   clock buffers     1,117      15,267.1
   hold buffers      2,200      11,061.9
   repair buffers    6,607      67,581.1
   drive buffers     1,862      24,180.7
   antenna diodes    5,287      13,230.2
   logic             29,500     228,404.1
   tap               31,118     38,934.8
   fill/decap        247,690    1,784,763.0
   macros            6          1,613,404.9
   total             330,381    3,934,728.8
   ================  =========  =============

The netlist was compared with the layout as follows.

.. table:: Netlist against layout

   ======  ========================================================================
   Result  Comparison
   ======  ========================================================================
   pass    every netlist instance is placed (46286 instances)
   pass    netlist and layout agree on every master
   pass    every placed cell but physical-only ones is in the netlist
   ======  ========================================================================

2 Cell types
============

The table gives every cell type of the layout, its count and its approval.

.. table:: Cell types

   ====================================  ========  =============  ========================================
   Cell                                  Count     Area (um2)     Approval
   ====================================  ========  =============  ========================================
   sky130_fd_sc_hd__a211o_1              172       1,506.4        approved
   sky130_fd_sc_hd__a211o_2              5         50.0           approved
   sky130_fd_sc_hd__a211o_4              2         35.0           approved
   sky130_fd_sc_hd__a211oi_1             147       1,103.6        approved
   sky130_fd_sc_hd__a211oi_2             115       1,438.9        approved
   sky130_fd_sc_hd__a211oi_4             71        1,421.4        approved
   sky130_fd_sc_hd__a21bo_2              5         50.0           approved
   sky130_fd_sc_hd__a21boi_1             70        525.5          approved
   sky130_fd_sc_hd__a21boi_2             13        146.4          approved
   sky130_fd_sc_hd__a21boi_4             3         56.3           approved
   sky130_fd_sc_hd__a21o_1               217       1,629.1        approved
   sky130_fd_sc_hd__a21oi_1              1,386     6,936.7        approved
   sky130_fd_sc_hd__a21oi_2              289       2,531.2        approved
   sky130_fd_sc_hd__a21oi_4              172       2,797.7        approved
   sky130_fd_sc_hd__a221o_1              65        650.6          approved
   sky130_fd_sc_hd__a221o_2              5         56.3           approved
   sky130_fd_sc_hd__a221o_4              7         148.9          approved
   sky130_fd_sc_hd__a221oi_1             60        525.5          approved
   sky130_fd_sc_hd__a221oi_2             141       2,117.0        approved
   sky130_fd_sc_hd__a221oi_4             130       3,415.8        approved
   sky130_fd_sc_hd__a222oi_1             23        230.2          approved
   sky130_fd_sc_hd__a22o_1               118       1,033.5        approved
   sky130_fd_sc_hd__a22o_2               11        110.1          approved
   sky130_fd_sc_hd__a22o_4               2         35.0           approved
   sky130_fd_sc_hd__a22oi_1              603       4,526.8        approved
   sky130_fd_sc_hd__a22oi_2              80        1,001.0        approved
   sky130_fd_sc_hd__a22oi_4              19        404.1          approved
   sky130_fd_sc_hd__a2bb2oi_1            40        350.3          approved
   sky130_fd_sc_hd__a2bb2oi_2            2         30.0           approved
   sky130_fd_sc_hd__a2bb2oi_4            1         26.3           approved
   sky130_fd_sc_hd__a311o_1              58        580.6          approved
   sky130_fd_sc_hd__a311o_2              5         56.3           approved
   sky130_fd_sc_hd__a311oi_1             29        254.0          approved
   sky130_fd_sc_hd__a311oi_2             13        195.2          approved
   sky130_fd_sc_hd__a311oi_4             18        473.0          approved
   sky130_fd_sc_hd__a31o_1               39        341.6          approved
   sky130_fd_sc_hd__a31o_2               2         17.5           approved
   sky130_fd_sc_hd__a31oi_1              426       2,665.1        approved
   sky130_fd_sc_hd__a31oi_2              73        913.4          approved
   sky130_fd_sc_hd__a31oi_4              45        957.2          approved
   sky130_fd_sc_hd__a32o_1               44        440.4          approved
   sky130_fd_sc_hd__a32o_2               3         33.8           approved
   sky130_fd_sc_hd__a32oi_1              58        508.0          approved
   sky130_fd_sc_hd__a32oi_2              12        195.2          approved
   sky130_fd_sc_hd__a32oi_4              15        412.9          approved
   sky130_fd_sc_hd__and2_1               360       2,252.2        approved
   sky130_fd_sc_hd__and2_2               16        120.1          approved
   sky130_fd_sc_hd__and2_4               24        210.2          approved
   sky130_fd_sc_hd__and2b_1              1         7.5            approved
   sky130_fd_sc_hd__and2b_2              1         8.8            approved
   sky130_fd_sc_hd__and2b_4              1         10.0           approved
   sky130_fd_sc_hd__and3_1               333       2,083.2        approved
   sky130_fd_sc_hd__and3_2               28        210.2          approved
   sky130_fd_sc_hd__and3_4               11        123.9          approved
   sky130_fd_sc_hd__and3b_1              34        297.8          approved
   sky130_fd_sc_hd__and3b_2              1         10.0           approved
   sky130_fd_sc_hd__buf_1                484       1,816.7        approved
   sky130_fd_sc_hd__buf_2                4,142     20,729.9       approved
   sky130_fd_sc_hd__buf_4                2,465     18,505.2       approved
   sky130_fd_sc_hd__buf_6                1,687     18,997.0       approved
   sky130_fd_sc_hd__buf_8                3,675     55,177.9       approved
   sky130_fd_sc_hd__bufbuf_8             26        488.0          approved
   sky130_fd_sc_hd__clkbuf_1             44        165.2          approved
   sky130_fd_sc_hd__clkbuf_2             896       4,484.3        approved
   sky130_fd_sc_hd__clkbuf_4             273       2,049.5        approved
   sky130_fd_sc_hd__clkbuf_8             1,152     15,855.2       approved
   sky130_fd_sc_hd__clkinv_2             46        230.2          approved
   sky130_fd_sc_hd__clkinv_4             5         43.8           approved
   sky130_fd_sc_hd__conb_1               26        97.6           approved
   sky130_fd_sc_hd__diode_2              5,287     13,230.2       approved
   sky130_fd_sc_hd__dlxtn_4              1         18.8           approved
   sky130_fd_sc_hd__fill_1               37,075    46,388.2       physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_2               35,449    88,707.6       physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_4               20,715    103,674.4      physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_8               154,451   1,545,992.7    physical only (CORE SPACER)
   sky130_fd_sc_hd__inv_1                727       2,728.9        approved
   sky130_fd_sc_hd__inv_2                55        206.4          approved
   sky130_fd_sc_hd__inv_4                6         37.5           approved
   sky130_fd_sc_hd__inv_6                3         26.3           approved
   sky130_fd_sc_hd__inv_8                1         11.3           approved
   sky130_fd_sc_hd__maj3_1               904       9,048.7        approved
   sky130_fd_sc_hd__maj3_2               160       1,801.7        approved
   sky130_fd_sc_hd__maj3_4               14        192.7          approved
   sky130_fd_sc_hd__mux2_1               594       6,688.9        approved
   sky130_fd_sc_hd__mux2_2               63        709.4          approved
   sky130_fd_sc_hd__mux2_4               83        1,246.2        approved
   sky130_fd_sc_hd__mux2_8               4         105.1          approved
   sky130_fd_sc_hd__mux2i_1              838       8,388.0        approved
   sky130_fd_sc_hd__mux2i_2              95        1,307.5        approved
   sky130_fd_sc_hd__mux2i_4              96        2,162.1        approved
   sky130_fd_sc_hd__nand2_1              3,638     13,655.6       approved
   sky130_fd_sc_hd__nand2_2              85        531.8          approved
   sky130_fd_sc_hd__nand2_4              18        202.7          approved
   sky130_fd_sc_hd__nand2_8              9         180.2          approved
   sky130_fd_sc_hd__nand2b_1             397       2,483.6        approved
   sky130_fd_sc_hd__nand2b_2             19        166.4          approved
   sky130_fd_sc_hd__nand2b_4             6         82.6           approved
   sky130_fd_sc_hd__nand3_1              642       3,213.1        approved
   sky130_fd_sc_hd__nand3_2              55        550.5          approved
   sky130_fd_sc_hd__nand3_4              14        245.2          approved
   sky130_fd_sc_hd__nand3b_1             152       1,141.1        approved
   sky130_fd_sc_hd__nand3b_2             7         78.8           approved
   sky130_fd_sc_hd__nand3b_4             6         120.1          approved
   sky130_fd_sc_hd__nor2_1               2,767     10,386.2       approved
   sky130_fd_sc_hd__nor2_2               192       1,201.2        approved
   sky130_fd_sc_hd__nor2_4               148       1,666.6        approved
   sky130_fd_sc_hd__nor2_8               28        560.5          approved
   sky130_fd_sc_hd__nor2b_1              440       2,752.6        approved
   sky130_fd_sc_hd__nor2b_2              43        376.6          approved
   sky130_fd_sc_hd__nor2b_4              40        550.5          approved
   sky130_fd_sc_hd__nor3_1               281       1,406.3        approved
   sky130_fd_sc_hd__nor3_2               135       1,351.3        approved
   sky130_fd_sc_hd__nor3_4               76        1,236.2        approved
   sky130_fd_sc_hd__nor3b_1              72        540.5          approved
   sky130_fd_sc_hd__nor3b_2              36        450.4          approved
   sky130_fd_sc_hd__nor3b_4              10        187.7          approved
   sky130_fd_sc_hd__o211a_1              19        190.2          approved
   sky130_fd_sc_hd__o211a_2              1         10.0           approved
   sky130_fd_sc_hd__o211a_4              10        175.2          approved
   sky130_fd_sc_hd__o211ai_1             239       1,794.2        approved
   sky130_fd_sc_hd__o211ai_2             71        888.4          approved
   sky130_fd_sc_hd__o211ai_4             21        446.7          approved
   sky130_fd_sc_hd__o21a_1               159       1,193.6        approved
   sky130_fd_sc_hd__o21a_2               5         43.8           approved
   sky130_fd_sc_hd__o21ai_1              1,685     8,433.1        approved
   sky130_fd_sc_hd__o21ai_2              212       1,856.8        approved
   sky130_fd_sc_hd__o21ai_4              152       2,472.4        approved
   sky130_fd_sc_hd__o21ba_1              3         30.0           approved
   sky130_fd_sc_hd__o21ba_4              1         16.3           approved
   sky130_fd_sc_hd__o21bai_1             29        217.7          approved
   sky130_fd_sc_hd__o21bai_2             12        135.1          approved
   sky130_fd_sc_hd__o21bai_4             5         93.8           approved
   sky130_fd_sc_hd__o221a_2              34        382.9          approved
   sky130_fd_sc_hd__o221a_4              1         20.0           approved
   sky130_fd_sc_hd__o221ai_1             53        464.2          approved
   sky130_fd_sc_hd__o221ai_2             53        795.8          approved
   sky130_fd_sc_hd__o221ai_4             72        1,891.8        approved
   sky130_fd_sc_hd__o22a_1               34        297.8          approved
   sky130_fd_sc_hd__o22ai_1              685       4,285.4        approved
   sky130_fd_sc_hd__o22ai_2              91        1,138.6        approved
   sky130_fd_sc_hd__o22ai_4              52        1,041.0        approved
   sky130_fd_sc_hd__o2bb2ai_1            22        192.7          approved
   sky130_fd_sc_hd__o2bb2ai_2            16        240.2          approved
   sky130_fd_sc_hd__o2bb2ai_4            5         137.6          approved
   sky130_fd_sc_hd__o311a_1              9         90.1           approved
   sky130_fd_sc_hd__o311ai_1             17        148.9          approved
   sky130_fd_sc_hd__o311ai_2             78        1,268.7        approved
   sky130_fd_sc_hd__o311ai_4             53        1,392.6        approved
   sky130_fd_sc_hd__o31a_1               57        499.2          approved
   sky130_fd_sc_hd__o31a_2               4         40.0           approved
   sky130_fd_sc_hd__o31a_4               3         52.6           approved
   sky130_fd_sc_hd__o31ai_1              71        533.0          approved
   sky130_fd_sc_hd__o31ai_2              80        1,001.0        approved
   sky130_fd_sc_hd__o31ai_4              73        1,552.7        approved
   sky130_fd_sc_hd__o32a_1               20        200.2          approved
   sky130_fd_sc_hd__o32a_2               2         22.5           approved
   sky130_fd_sc_hd__o32a_4               1         22.5           approved
   sky130_fd_sc_hd__o32ai_1              19        166.4          approved
   sky130_fd_sc_hd__o32ai_2              29        471.7          approved
   sky130_fd_sc_hd__o32ai_4              5         137.6          approved
   sky130_fd_sc_hd__or2_1                44        275.3          approved
   sky130_fd_sc_hd__or2_2                156       975.9          approved
   sky130_fd_sc_hd__or2_4                22        192.7          approved
   sky130_fd_sc_hd__or2b_1               1         7.5            approved
   sky130_fd_sc_hd__or3_1                126       788.3          approved
   sky130_fd_sc_hd__or3_2                2         15.0           approved
   sky130_fd_sc_hd__or3_4                37        416.6          approved
   sky130_fd_sc_hd__or3b_1               4         35.0           approved
   sky130_fd_sc_hd__or3b_2               29        254.0          approved
   sky130_fd_sc_hd__or3b_4               12        135.1          approved
   sky130_fd_sc_hd__sdfrtp_1             374       11,698.7       approved
   sky130_fd_sc_hd__sdfrtp_2             168       5,465.2        approved
   sky130_fd_sc_hd__sdfrtp_4             91        3,188.1        approved
   sky130_fd_sc_hd__sdfstp_1             13        439.2          approved
   sky130_fd_sc_hd__sdfstp_2             16        560.5          approved
   sky130_fd_sc_hd__sdfstp_4             20        750.7          approved
   sky130_fd_sc_hd__sdfxtp_1             3,151     82,793.2       approved
   sky130_fd_sc_hd__sdfxtp_2             585       16,102.9       approved
   sky130_fd_sc_hd__sdfxtp_4             524       15,735.1       approved
   sky130_fd_sc_hd__sdlclkp_4            51        1,148.6        approved
   sky130_fd_sc_hd__tapvpwrvgnd_1        31,118    38,934.8       physical only (CORE WELLTAP)
   sky130_fd_sc_hd__xnor2_1              1,202     10,527.6       approved
   sky130_fd_sc_hd__xnor2_2              594       9,661.8        approved
   sky130_fd_sc_hd__xnor2_4              39        1,073.5        approved
   sky130_fd_sc_hd__xnor3_1              115       2,590.0        approved
   sky130_fd_sc_hd__xnor3_2              6         142.6          approved
   sky130_fd_sc_hd__xor2_1               676       5,920.7        approved
   sky130_fd_sc_hd__xor2_2               156       2,537.4        approved
   sky130_fd_sc_hd__xor2_4               123       3,385.7        approved
   sky130_fd_sc_hd__xor3_1               155       3,684.8        approved
   sky130_fd_sc_hd__xor3_2               19        475.5          approved
   sky130_fd_sc_hd__xor3_4               1         27.5           approved
   sky130_sram_1kbyte_1rw1r_32x256_8     1         190,712.5      macro
   sky130_sram_2kbyte_1rw1r_32x512_8     5         1,422,692.4    macro
   ====================================  ========  =============  ========================================
