==============================
Cell list of the final netlist
==============================

This file is written by ``scripts/cell_list.py`` (``make cells-report``). It lists the layout ``build/flow/results/sky130hd/stim/base/6_final.def`` of the run fifth-pass-d, written from the routed database ``build/flow/results/sky130hd/stim/base/6_final.odb`` (SHA-256 ``75dbdd084dd58689``). The approval of each cell is that of ``scripts/layout_report.py cells`` against the approved list that ``scripts/approved_cells.py`` builds from the kit library.

1 Summary
=========

The layout holds 332,230 instances of 191 cell types, of which 189 are standard cells and 2 are SRAM macros. No cell type is outside the approved list.

The table gives the instances by class.

.. table:: Instances by class

   ================  =========  =============
   Class             Count      Area (um2)
   ================  =========  =============
   flops             4,943      136,918.8
   clock gates       51         1,148.6
   clock buffers     1,057      14,316.2
   hold buffers      2,123      10,715.3
   repair buffers    7,057      74,172.4
   drive buffers     2,174      28,609.9
   antenna diodes    6,408      16,035.4
   logic             29,504     220,355.1
   tap               31,118     38,934.8
   fill/decap        247,789    1,780,117.3
   macros            6          1,613,404.9
   total             332,230    3,934,728.8
   ================  =========  =============

The netlist was compared with the layout as follows.

.. table:: Netlist against layout

   ======  ========================================================================
   Result  Comparison
   ======  ========================================================================
   pass    every netlist instance is placed (46915 instances)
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
   sky130_fd_sc_hd__a211o_1              175       1,532.7        approved
   sky130_fd_sc_hd__a211o_4              4         70.1           approved
   sky130_fd_sc_hd__a211oi_1             168       1,261.2        approved
   sky130_fd_sc_hd__a211oi_2             105       1,313.8        approved
   sky130_fd_sc_hd__a211oi_4             60        1,201.2        approved
   sky130_fd_sc_hd__a21bo_2              4         40.0           approved
   sky130_fd_sc_hd__a21bo_4              1         16.3           approved
   sky130_fd_sc_hd__a21boi_1             70        525.5          approved
   sky130_fd_sc_hd__a21boi_2             12        135.1          approved
   sky130_fd_sc_hd__a21boi_4             4         75.1           approved
   sky130_fd_sc_hd__a21o_1               216       1,621.6        approved
   sky130_fd_sc_hd__a21o_2               1         8.8            approved
   sky130_fd_sc_hd__a21oi_1              1,482     7,417.1        approved
   sky130_fd_sc_hd__a21oi_2              220       1,926.8        approved
   sky130_fd_sc_hd__a21oi_4              145       2,358.5        approved
   sky130_fd_sc_hd__a221o_1              68        680.7          approved
   sky130_fd_sc_hd__a221o_2              7         78.8           approved
   sky130_fd_sc_hd__a221o_4              2         42.5           approved
   sky130_fd_sc_hd__a221oi_1             108       945.9          approved
   sky130_fd_sc_hd__a221oi_2             152       2,282.2        approved
   sky130_fd_sc_hd__a221oi_4             71        1,865.5        approved
   sky130_fd_sc_hd__a222oi_1             23        230.2          approved
   sky130_fd_sc_hd__a22o_1               119       1,042.2        approved
   sky130_fd_sc_hd__a22o_2               11        110.1          approved
   sky130_fd_sc_hd__a22o_4               1         17.5           approved
   sky130_fd_sc_hd__a22oi_1              629       4,722.0        approved
   sky130_fd_sc_hd__a22oi_2              54        675.6          approved
   sky130_fd_sc_hd__a22oi_4              19        404.1          approved
   sky130_fd_sc_hd__a2bb2oi_1            41        359.1          approved
   sky130_fd_sc_hd__a2bb2oi_2            1         15.0           approved
   sky130_fd_sc_hd__a2bb2oi_4            1         26.3           approved
   sky130_fd_sc_hd__a311o_1              60        600.6          approved
   sky130_fd_sc_hd__a311o_4              3         60.1           approved
   sky130_fd_sc_hd__a311oi_1             37        324.1          approved
   sky130_fd_sc_hd__a311oi_2             4         60.1           approved
   sky130_fd_sc_hd__a311oi_4             19        499.2          approved
   sky130_fd_sc_hd__a31o_1               39        341.6          approved
   sky130_fd_sc_hd__a31o_2               2         17.5           approved
   sky130_fd_sc_hd__a31oi_1              466       2,915.3        approved
   sky130_fd_sc_hd__a31oi_2              45        563.0          approved
   sky130_fd_sc_hd__a31oi_4              33        701.9          approved
   sky130_fd_sc_hd__a32o_1               45        450.4          approved
   sky130_fd_sc_hd__a32o_2               2         22.5           approved
   sky130_fd_sc_hd__a32oi_1              61        534.3          approved
   sky130_fd_sc_hd__a32oi_2              9         146.4          approved
   sky130_fd_sc_hd__a32oi_4              15        412.9          approved
   sky130_fd_sc_hd__and2_1               372       2,327.2        approved
   sky130_fd_sc_hd__and2_2               8         60.1           approved
   sky130_fd_sc_hd__and2_4               20        175.2          approved
   sky130_fd_sc_hd__and2b_1              1         7.5            approved
   sky130_fd_sc_hd__and2b_2              1         8.8            approved
   sky130_fd_sc_hd__and2b_4              1         10.0           approved
   sky130_fd_sc_hd__and3_1               342       2,139.6        approved
   sky130_fd_sc_hd__and3_2               19        142.6          approved
   sky130_fd_sc_hd__and3_4               11        123.9          approved
   sky130_fd_sc_hd__and3b_1              34        297.8          approved
   sky130_fd_sc_hd__and3b_2              1         10.0           approved
   sky130_fd_sc_hd__buf_1                555       2,083.2        approved
   sky130_fd_sc_hd__buf_2                4,114     20,589.7       approved
   sky130_fd_sc_hd__buf_4                2,465     18,505.2       approved
   sky130_fd_sc_hd__buf_6                1,733     19,515.0       approved
   sky130_fd_sc_hd__buf_8                4,387     65,868.2       approved
   sky130_fd_sc_hd__bufbuf_8             1         18.8           approved
   sky130_fd_sc_hd__clkbuf_1             74        277.8          approved
   sky130_fd_sc_hd__clkbuf_2             854       4,274.1        approved
   sky130_fd_sc_hd__clkbuf_4             210       1,576.5        approved
   sky130_fd_sc_hd__clkbuf_8             1,081     14,878.0       approved
   sky130_fd_sc_hd__clkinv_2             46        230.2          approved
   sky130_fd_sc_hd__clkinv_4             5         43.8           approved
   sky130_fd_sc_hd__conb_1               25        93.8           approved
   sky130_fd_sc_hd__diode_2              6,408     16,035.4       approved
   sky130_fd_sc_hd__dlxtn_4              1         18.8           approved
   sky130_fd_sc_hd__fill_1               37,302    46,672.3       physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_2               35,643    89,193.0       physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_4               21,153    105,866.5      physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_8               153,691   1,538,385.4    physical only (CORE SPACER)
   sky130_fd_sc_hd__inv_1                751       2,819.0        approved
   sky130_fd_sc_hd__inv_2                33        123.9          approved
   sky130_fd_sc_hd__inv_4                4         25.0           approved
   sky130_fd_sc_hd__inv_6                3         26.3           approved
   sky130_fd_sc_hd__inv_8                1         11.3           approved
   sky130_fd_sc_hd__maj3_1               935       9,359.0        approved
   sky130_fd_sc_hd__maj3_2               133       1,497.7        approved
   sky130_fd_sc_hd__maj3_4               10        137.6          approved
   sky130_fd_sc_hd__mux2_1               601       6,767.7        approved
   sky130_fd_sc_hd__mux2_2               65        732.0          approved
   sky130_fd_sc_hd__mux2_4               76        1,141.1        approved
   sky130_fd_sc_hd__mux2_8               2         52.6           approved
   sky130_fd_sc_hd__mux2i_1              885       8,858.5        approved
   sky130_fd_sc_hd__mux2i_2              50        688.2          approved
   sky130_fd_sc_hd__mux2i_4              94        2,117.0        approved
   sky130_fd_sc_hd__nand2_1              3,677     13,802.0       approved
   sky130_fd_sc_hd__nand2_2              55        344.1          approved
   sky130_fd_sc_hd__nand2_4              16        180.2          approved
   sky130_fd_sc_hd__nand2_8              2         40.0           approved
   sky130_fd_sc_hd__nand2b_1             413       2,583.7        approved
   sky130_fd_sc_hd__nand2b_2             5         43.8           approved
   sky130_fd_sc_hd__nand2b_4             4         55.1           approved
   sky130_fd_sc_hd__nand3_1              654       3,273.1        approved
   sky130_fd_sc_hd__nand3_2              47        470.5          approved
   sky130_fd_sc_hd__nand3_4              10        175.2          approved
   sky130_fd_sc_hd__nand3b_1             157       1,178.6        approved
   sky130_fd_sc_hd__nand3b_2             4         45.0           approved
   sky130_fd_sc_hd__nand3b_4             4         80.1           approved
   sky130_fd_sc_hd__nor2_1               2,868     10,765.3       approved
   sky130_fd_sc_hd__nor2_2               129       807.0          approved
   sky130_fd_sc_hd__nor2_4               126       1,418.9        approved
   sky130_fd_sc_hd__nor2_8               12        240.2          approved
   sky130_fd_sc_hd__nor2b_1              449       2,808.9        approved
   sky130_fd_sc_hd__nor2b_2              42        367.9          approved
   sky130_fd_sc_hd__nor2b_4              32        440.4          approved
   sky130_fd_sc_hd__nor3_1               319       1,596.5        approved
   sky130_fd_sc_hd__nor3_2               121       1,211.2        approved
   sky130_fd_sc_hd__nor3_4               52        845.8          approved
   sky130_fd_sc_hd__nor3b_1              84        630.6          approved
   sky130_fd_sc_hd__nor3b_2              24        300.3          approved
   sky130_fd_sc_hd__nor3b_4              10        187.7          approved
   sky130_fd_sc_hd__o211a_1              21        210.2          approved
   sky130_fd_sc_hd__o211a_4              9         157.7          approved
   sky130_fd_sc_hd__o211ai_1             248       1,861.8        approved
   sky130_fd_sc_hd__o211ai_2             61        763.2          approved
   sky130_fd_sc_hd__o211ai_4             22        467.9          approved
   sky130_fd_sc_hd__o21a_1               162       1,216.2        approved
   sky130_fd_sc_hd__o21a_2               2         17.5           approved
   sky130_fd_sc_hd__o21ai_1              1,791     8,963.6        approved
   sky130_fd_sc_hd__o21ai_2              132       1,156.1        approved
   sky130_fd_sc_hd__o21ai_4              126       2,049.5        approved
   sky130_fd_sc_hd__o21ba_1              3         30.0           approved
   sky130_fd_sc_hd__o21ba_4              1         16.3           approved
   sky130_fd_sc_hd__o21bai_1             33        247.7          approved
   sky130_fd_sc_hd__o21bai_2             12        135.1          approved
   sky130_fd_sc_hd__o21bai_4             1         18.8           approved
   sky130_fd_sc_hd__o221a_2              35        394.1          approved
   sky130_fd_sc_hd__o221ai_1             76        665.6          approved
   sky130_fd_sc_hd__o221ai_2             36        540.5          approved
   sky130_fd_sc_hd__o221ai_4             66        1,734.2        approved
   sky130_fd_sc_hd__o22a_1               34        297.8          approved
   sky130_fd_sc_hd__o22ai_1              713       4,460.5        approved
   sky130_fd_sc_hd__o22ai_2              76        950.9          approved
   sky130_fd_sc_hd__o22ai_4              39        780.7          approved
   sky130_fd_sc_hd__o2bb2ai_1            26        227.7          approved
   sky130_fd_sc_hd__o2bb2ai_2            13        195.2          approved
   sky130_fd_sc_hd__o2bb2ai_4            4         110.1          approved
   sky130_fd_sc_hd__o311a_1              9         90.1           approved
   sky130_fd_sc_hd__o311ai_1             60        525.5          approved
   sky130_fd_sc_hd__o311ai_2             44        715.7          approved
   sky130_fd_sc_hd__o311ai_4             44        1,156.1        approved
   sky130_fd_sc_hd__o31a_1               61        534.3          approved
   sky130_fd_sc_hd__o31a_2               1         10.0           approved
   sky130_fd_sc_hd__o31a_4               2         35.0           approved
   sky130_fd_sc_hd__o31ai_1              106       795.8          approved
   sky130_fd_sc_hd__o31ai_2              56        700.7          approved
   sky130_fd_sc_hd__o31ai_4              62        1,318.8        approved
   sky130_fd_sc_hd__o32a_1               22        220.2          approved
   sky130_fd_sc_hd__o32a_2               1         11.3           approved
   sky130_fd_sc_hd__o32ai_1              27        236.5          approved
   sky130_fd_sc_hd__o32ai_2              25        406.6          approved
   sky130_fd_sc_hd__o32ai_4              1         27.5           approved
   sky130_fd_sc_hd__or2_1                45        281.5          approved
   sky130_fd_sc_hd__or2_2                154       963.4          approved
   sky130_fd_sc_hd__or2_4                23        201.4          approved
   sky130_fd_sc_hd__or2b_1               1         7.5            approved
   sky130_fd_sc_hd__or3_1                128       800.8          approved
   sky130_fd_sc_hd__or3_2                1         7.5            approved
   sky130_fd_sc_hd__or3_4                36        405.4          approved
   sky130_fd_sc_hd__or3b_1               4         35.0           approved
   sky130_fd_sc_hd__or3b_2               30        262.8          approved
   sky130_fd_sc_hd__or3b_4               11        123.9          approved
   sky130_fd_sc_hd__sdfrtp_1             413       12,918.6       approved
   sky130_fd_sc_hd__sdfrtp_2             127       4,131.5        approved
   sky130_fd_sc_hd__sdfrtp_4             93        3,258.1        approved
   sky130_fd_sc_hd__sdfstp_1             9         304.0          approved
   sky130_fd_sc_hd__sdfstp_2             16        560.5          approved
   sky130_fd_sc_hd__sdfstp_4             24        900.9          approved
   sky130_fd_sc_hd__sdfxtp_1             3,159     83,003.4       approved
   sky130_fd_sc_hd__sdfxtp_2             495       13,625.6       approved
   sky130_fd_sc_hd__sdfxtp_4             606       18,197.5       approved
   sky130_fd_sc_hd__sdlclkp_4            51        1,148.6        approved
   sky130_fd_sc_hd__tapvpwrvgnd_1        31,118    38,934.8       physical only (CORE WELLTAP)
   sky130_fd_sc_hd__xnor2_1              1,298     11,368.4       approved
   sky130_fd_sc_hd__xnor2_2              535       8,702.1        approved
   sky130_fd_sc_hd__xnor2_4              2         55.1           approved
   sky130_fd_sc_hd__xnor3_1              116       2,612.5        approved
   sky130_fd_sc_hd__xnor3_2              5         118.9          approved
   sky130_fd_sc_hd__xor2_1               704       6,165.9        approved
   sky130_fd_sc_hd__xor2_2               145       2,358.5        approved
   sky130_fd_sc_hd__xor2_4               106       2,917.8        approved
   sky130_fd_sc_hd__xor3_1               167       3,970.1        approved
   sky130_fd_sc_hd__xor3_2               8         200.2          approved
   sky130_sram_1kbyte_1rw1r_32x256_8     1         190,712.5      macro
   sky130_sram_2kbyte_1rw1r_32x512_8     5         1,422,692.4    macro
   ====================================  ========  =============  ========================================
