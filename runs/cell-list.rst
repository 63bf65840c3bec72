==============================
Cell list of the final netlist
==============================

This file is written by ``scripts/cell_list.py`` (``make cells-report``). It lists the layout ``build/flow/results/sky130hd/stim/base/6_final.def`` of the run seventh-pass-d, written from the routed database ``build/flow/results/sky130hd/stim/base/6_final.odb`` (SHA-256 ``ea501d2e598a0709``). The approval of each cell is that of ``scripts/layout_report.py cells`` against the approved list that ``scripts/approved_cells.py`` builds from the kit library.

1 Summary
=========

The layout holds 330,914 instances of 190 cell types, of which 188 are standard cells and 2 are SRAM macros. No cell type is outside the approved list.

The table gives the instances by class.

.. table:: Instances by class

   ================  =========  =============
   Class             Count      Area (um2)
   ================  =========  =============
   flops             4,943      136,643.6
   clock gates       51         1,148.6
   clock buffers     964        13,098.8
   hold buffers      2,387      12,016.5
   repair buffers    6,596      67,394.6
   drive buffers     1,812      23,186.0
   antenna diodes    5,322      13,317.8
   logic             29,500     226,528.5
   tap               31,118     38,934.8
   fill/decap        248,215    1,789,054.6
   macros            6          1,613,404.9
   total             330,914    3,934,728.8
   ================  =========  =============

The netlist was compared with the layout as follows.

.. table:: Netlist against layout

   ======  ========================================================================
   Result  Comparison
   ======  ========================================================================
   pass    every netlist instance is placed (46259 instances)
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
   sky130_fd_sc_hd__a211o_1              171       1,497.7        approved
   sky130_fd_sc_hd__a211o_2              6         60.1           approved
   sky130_fd_sc_hd__a211o_4              2         35.0           approved
   sky130_fd_sc_hd__a211oi_1             152       1,141.1        approved
   sky130_fd_sc_hd__a211oi_2             115       1,438.9        approved
   sky130_fd_sc_hd__a211oi_4             66        1,321.3        approved
   sky130_fd_sc_hd__a21bo_2              5         50.0           approved
   sky130_fd_sc_hd__a21boi_1             69        518.0          approved
   sky130_fd_sc_hd__a21boi_2             15        168.9          approved
   sky130_fd_sc_hd__a21boi_4             2         37.5           approved
   sky130_fd_sc_hd__a21o_1               217       1,629.1        approved
   sky130_fd_sc_hd__a21oi_1              1,395     6,981.7        approved
   sky130_fd_sc_hd__a21oi_2              294       2,575.0        approved
   sky130_fd_sc_hd__a21oi_4              158       2,570.0        approved
   sky130_fd_sc_hd__a221o_1              68        680.7          approved
   sky130_fd_sc_hd__a221o_2              4         45.0           approved
   sky130_fd_sc_hd__a221o_4              5         106.4          approved
   sky130_fd_sc_hd__a221oi_1             65        569.3          approved
   sky130_fd_sc_hd__a221oi_2             137       2,057.0        approved
   sky130_fd_sc_hd__a221oi_4             129       3,389.5        approved
   sky130_fd_sc_hd__a222oi_1             23        230.2          approved
   sky130_fd_sc_hd__a22o_1               118       1,033.5        approved
   sky130_fd_sc_hd__a22o_2               11        110.1          approved
   sky130_fd_sc_hd__a22o_4               2         35.0           approved
   sky130_fd_sc_hd__a22oi_1              604       4,534.3        approved
   sky130_fd_sc_hd__a22oi_2              77        963.4          approved
   sky130_fd_sc_hd__a22oi_4              21        446.7          approved
   sky130_fd_sc_hd__a2bb2oi_1            41        359.1          approved
   sky130_fd_sc_hd__a2bb2oi_2            1         15.0           approved
   sky130_fd_sc_hd__a2bb2oi_4            1         26.3           approved
   sky130_fd_sc_hd__a311o_1              58        580.6          approved
   sky130_fd_sc_hd__a311o_2              5         56.3           approved
   sky130_fd_sc_hd__a311oi_1             29        254.0          approved
   sky130_fd_sc_hd__a311oi_2             14        210.2          approved
   sky130_fd_sc_hd__a311oi_4             17        446.7          approved
   sky130_fd_sc_hd__a31o_1               39        341.6          approved
   sky130_fd_sc_hd__a31o_2               2         17.5           approved
   sky130_fd_sc_hd__a31oi_1              427       2,671.3        approved
   sky130_fd_sc_hd__a31oi_2              75        938.4          approved
   sky130_fd_sc_hd__a31oi_4              42        893.4          approved
   sky130_fd_sc_hd__a32o_1               44        440.4          approved
   sky130_fd_sc_hd__a32o_2               3         33.8           approved
   sky130_fd_sc_hd__a32oi_1              58        508.0          approved
   sky130_fd_sc_hd__a32oi_2              10        162.7          approved
   sky130_fd_sc_hd__a32oi_4              17        467.9          approved
   sky130_fd_sc_hd__and2_1               362       2,264.7        approved
   sky130_fd_sc_hd__and2_2               15        112.6          approved
   sky130_fd_sc_hd__and2_4               23        201.4          approved
   sky130_fd_sc_hd__and2b_1              1         7.5            approved
   sky130_fd_sc_hd__and2b_2              1         8.8            approved
   sky130_fd_sc_hd__and2b_4              1         10.0           approved
   sky130_fd_sc_hd__and3_1               334       2,089.5        approved
   sky130_fd_sc_hd__and3_2               30        225.2          approved
   sky130_fd_sc_hd__and3_4               8         90.1           approved
   sky130_fd_sc_hd__and3b_1              33        289.0          approved
   sky130_fd_sc_hd__and3b_2              2         20.0           approved
   sky130_fd_sc_hd__buf_1                495       1,858.0        approved
   sky130_fd_sc_hd__buf_2                4,342     21,730.8       approved
   sky130_fd_sc_hd__buf_4                2,497     18,745.5       approved
   sky130_fd_sc_hd__buf_6                1,689     19,019.5       approved
   sky130_fd_sc_hd__buf_8                3,560     53,451.3       approved
   sky130_fd_sc_hd__bufbuf_8             28        525.5          approved
   sky130_fd_sc_hd__clkbuf_1             43        161.4          approved
   sky130_fd_sc_hd__clkbuf_2             888       4,444.3        approved
   sky130_fd_sc_hd__clkbuf_4             286       2,147.1        approved
   sky130_fd_sc_hd__clkbuf_8             989       13,611.8       approved
   sky130_fd_sc_hd__clkinv_2             46        230.2          approved
   sky130_fd_sc_hd__clkinv_4             5         43.8           approved
   sky130_fd_sc_hd__conb_1               26        97.6           approved
   sky130_fd_sc_hd__diode_2              5,322     13,317.8       approved
   sky130_fd_sc_hd__dlxtn_4              1         18.8           approved
   sky130_fd_sc_hd__fill_1               37,197    46,540.9       physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_2               35,393    88,567.4       physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_4               20,778    103,989.7      physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_8               154,847   1,549,956.5    physical only (CORE SPACER)
   sky130_fd_sc_hd__inv_1                728       2,732.6        approved
   sky130_fd_sc_hd__inv_2                54        202.7          approved
   sky130_fd_sc_hd__inv_4                7         43.8           approved
   sky130_fd_sc_hd__inv_6                3         26.3           approved
   sky130_fd_sc_hd__maj3_1               916       9,168.8        approved
   sky130_fd_sc_hd__maj3_2               156       1,756.7        approved
   sky130_fd_sc_hd__maj3_4               6         82.6           approved
   sky130_fd_sc_hd__mux2_1               597       6,722.7        approved
   sky130_fd_sc_hd__mux2_2               62        698.2          approved
   sky130_fd_sc_hd__mux2_4               83        1,246.2        approved
   sky130_fd_sc_hd__mux2_8               2         52.6           approved
   sky130_fd_sc_hd__mux2i_1              844       8,448.1        approved
   sky130_fd_sc_hd__mux2i_2              93        1,280.0        approved
   sky130_fd_sc_hd__mux2i_4              92        2,072.0        approved
   sky130_fd_sc_hd__nand2_1              3,644     13,678.1       approved
   sky130_fd_sc_hd__nand2_2              83        519.2          approved
   sky130_fd_sc_hd__nand2_4              20        225.2          approved
   sky130_fd_sc_hd__nand2_8              3         60.1           approved
   sky130_fd_sc_hd__nand2b_1             399       2,496.1        approved
   sky130_fd_sc_hd__nand2b_2             20        175.2          approved
   sky130_fd_sc_hd__nand2b_4             3         41.3           approved
   sky130_fd_sc_hd__nand3_1              643       3,218.1        approved
   sky130_fd_sc_hd__nand3_2              55        550.5          approved
   sky130_fd_sc_hd__nand3_4              13        227.7          approved
   sky130_fd_sc_hd__nand3b_1             153       1,148.6        approved
   sky130_fd_sc_hd__nand3b_2             7         78.8           approved
   sky130_fd_sc_hd__nand3b_4             5         100.1          approved
   sky130_fd_sc_hd__nor2_1               2,785     10,453.8       approved
   sky130_fd_sc_hd__nor2_2               186       1,163.6        approved
   sky130_fd_sc_hd__nor2_4               146       1,644.1        approved
   sky130_fd_sc_hd__nor2_8               18        360.3          approved
   sky130_fd_sc_hd__nor2b_1              440       2,752.6        approved
   sky130_fd_sc_hd__nor2b_2              48        420.4          approved
   sky130_fd_sc_hd__nor2b_4              35        481.7          approved
   sky130_fd_sc_hd__nor3_1               277       1,386.3        approved
   sky130_fd_sc_hd__nor3_2               141       1,411.4        approved
   sky130_fd_sc_hd__nor3_4               74        1,203.7        approved
   sky130_fd_sc_hd__nor3b_1              73        548.0          approved
   sky130_fd_sc_hd__nor3b_2              35        437.9          approved
   sky130_fd_sc_hd__nor3b_4              10        187.7          approved
   sky130_fd_sc_hd__o211a_1              21        210.2          approved
   sky130_fd_sc_hd__o211a_4              9         157.7          approved
   sky130_fd_sc_hd__o211ai_1             237       1,779.2        approved
   sky130_fd_sc_hd__o211ai_2             77        963.4          approved
   sky130_fd_sc_hd__o211ai_4             17        361.6          approved
   sky130_fd_sc_hd__o21a_1               159       1,193.6        approved
   sky130_fd_sc_hd__o21a_2               5         43.8           approved
   sky130_fd_sc_hd__o21ai_1              1,704     8,528.2        approved
   sky130_fd_sc_hd__o21ai_2              200       1,751.7        approved
   sky130_fd_sc_hd__o21ai_4              145       2,358.5        approved
   sky130_fd_sc_hd__o21ba_1              3         30.0           approved
   sky130_fd_sc_hd__o21ba_4              1         16.3           approved
   sky130_fd_sc_hd__o21bai_1             30        225.2          approved
   sky130_fd_sc_hd__o21bai_2             12        135.1          approved
   sky130_fd_sc_hd__o21bai_4             4         75.1           approved
   sky130_fd_sc_hd__o221a_2              34        382.9          approved
   sky130_fd_sc_hd__o221a_4              1         20.0           approved
   sky130_fd_sc_hd__o221ai_1             52        455.4          approved
   sky130_fd_sc_hd__o221ai_2             52        780.7          approved
   sky130_fd_sc_hd__o221ai_4             74        1,944.4        approved
   sky130_fd_sc_hd__o22a_1               34        297.8          approved
   sky130_fd_sc_hd__o22ai_1              684       4,279.1        approved
   sky130_fd_sc_hd__o22ai_2              95        1,188.6        approved
   sky130_fd_sc_hd__o22ai_4              49        980.9          approved
   sky130_fd_sc_hd__o2bb2ai_1            22        192.7          approved
   sky130_fd_sc_hd__o2bb2ai_2            16        240.2          approved
   sky130_fd_sc_hd__o2bb2ai_4            5         137.6          approved
   sky130_fd_sc_hd__o311a_1              9         90.1           approved
   sky130_fd_sc_hd__o311ai_1             22        192.7          approved
   sky130_fd_sc_hd__o311ai_2             74        1,203.7        approved
   sky130_fd_sc_hd__o311ai_4             52        1,366.3        approved
   sky130_fd_sc_hd__o31a_1               58        508.0          approved
   sky130_fd_sc_hd__o31a_2               4         40.0           approved
   sky130_fd_sc_hd__o31a_4               2         35.0           approved
   sky130_fd_sc_hd__o31ai_1              74        555.5          approved
   sky130_fd_sc_hd__o31ai_2              79        988.4          approved
   sky130_fd_sc_hd__o31ai_4              71        1,510.2        approved
   sky130_fd_sc_hd__o32a_1               22        220.2          approved
   sky130_fd_sc_hd__o32a_2               1         11.3           approved
   sky130_fd_sc_hd__o32ai_1              20        175.2          approved
   sky130_fd_sc_hd__o32ai_2              28        455.4          approved
   sky130_fd_sc_hd__o32ai_4              5         137.6          approved
   sky130_fd_sc_hd__or2_1                42        262.8          approved
   sky130_fd_sc_hd__or2_2                157       982.2          approved
   sky130_fd_sc_hd__or2_4                23        201.4          approved
   sky130_fd_sc_hd__or2b_1               1         7.5            approved
   sky130_fd_sc_hd__or3_1                126       788.3          approved
   sky130_fd_sc_hd__or3_2                2         15.0           approved
   sky130_fd_sc_hd__or3_4                37        416.6          approved
   sky130_fd_sc_hd__or3b_1               4         35.0           approved
   sky130_fd_sc_hd__or3b_2               30        262.8          approved
   sky130_fd_sc_hd__or3b_4               11        123.9          approved
   sky130_fd_sc_hd__sdfrtp_1             379       11,855.1       approved
   sky130_fd_sc_hd__sdfrtp_2             170       5,530.3        approved
   sky130_fd_sc_hd__sdfrtp_4             84        2,942.8        approved
   sky130_fd_sc_hd__sdfstp_1             13        439.2          approved
   sky130_fd_sc_hd__sdfstp_2             17        595.6          approved
   sky130_fd_sc_hd__sdfstp_4             19        713.2          approved
   sky130_fd_sc_hd__sdfxtp_1             3,171     83,318.7       approved
   sky130_fd_sc_hd__sdfxtp_2             588       16,185.5       approved
   sky130_fd_sc_hd__sdfxtp_4             501       15,044.4       approved
   sky130_fd_sc_hd__sdlclkp_4            51        1,148.6        approved
   sky130_fd_sc_hd__tapvpwrvgnd_1        31,118    38,934.8       physical only (CORE WELLTAP)
   sky130_fd_sc_hd__xnor2_1              1,226     10,737.8       approved
   sky130_fd_sc_hd__xnor2_2              595       9,678.0        approved
   sky130_fd_sc_hd__xnor2_4              14        385.4          approved
   sky130_fd_sc_hd__xnor3_1              116       2,612.5        approved
   sky130_fd_sc_hd__xnor3_2              5         118.9          approved
   sky130_fd_sc_hd__xor2_1               686       6,008.3        approved
   sky130_fd_sc_hd__xor2_2               156       2,537.4        approved
   sky130_fd_sc_hd__xor2_4               113       3,110.5        approved
   sky130_fd_sc_hd__xor3_1               157       3,732.3        approved
   sky130_fd_sc_hd__xor3_2               18        450.4          approved
   sky130_sram_1kbyte_1rw1r_32x256_8     1         190,712.5      macro
   sky130_sram_2kbyte_1rw1r_32x512_8     5         1,422,692.4    macro
   ====================================  ========  =============  ========================================
