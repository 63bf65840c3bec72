==============================
Cell list of the final netlist
==============================

This file is written by ``scripts/cell_list.py`` (``make cells-report``). It lists the layout ``build/flow/results/sky130hd/stim/base/6_final.def`` of the run tenth-pass-f, written from the routed database ``build/flow/results/sky130hd/stim/base/6_final.odb`` (SHA-256 ``d1e3402c88fe269c``). The approval of each cell is that of ``scripts/layout_report.py cells`` against the approved list that ``scripts/approved_cells.py`` builds from the kit library.

1 Summary
=========

The layout holds 330,499 instances of 193 cell types, of which 191 are standard cells and 2 are SRAM macros. No cell type is outside the approved list.

The table gives the instances by class.

.. table:: Instances by class

   ================  =========  =============
   Class             Count      Area (um2)
   ================  =========  =============
   flops             4,943      136,728.6
   clock gates       51         1,148.6
   clock buffers     1,117      15,285.9
   hold buffers      2,338      11,822.6
   repair buffers    6,666      68,002.7
   drive buffers     1,992      25,937.4
   antenna diodes    5,225      13,075.0
   logic             29,500     227,236.7
   tap               31,118     38,934.8
   fill/decap        247,543    1,783,151.4
   macros            6          1,613,404.9
   total             330,499    3,934,728.8
   ================  =========  =============

The netlist was compared with the layout as follows.

.. table:: Netlist against layout

   ======  ========================================================================
   Result  Comparison
   ======  ========================================================================
   pass    every netlist instance is placed (46613 instances)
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
   sky130_fd_sc_hd__a211oi_1             148       1,111.1        approved
   sky130_fd_sc_hd__a211oi_2             114       1,426.4        approved
   sky130_fd_sc_hd__a211oi_4             71        1,421.4        approved
   sky130_fd_sc_hd__a21bo_2              5         50.0           approved
   sky130_fd_sc_hd__a21boi_1             70        525.5          approved
   sky130_fd_sc_hd__a21boi_2             13        146.4          approved
   sky130_fd_sc_hd__a21boi_4             3         56.3           approved
   sky130_fd_sc_hd__a21o_1               217       1,629.1        approved
   sky130_fd_sc_hd__a21oi_1              1,393     6,971.7        approved
   sky130_fd_sc_hd__a21oi_2              296       2,592.5        approved
   sky130_fd_sc_hd__a21oi_4              158       2,570.0        approved
   sky130_fd_sc_hd__a221o_1              67        670.6          approved
   sky130_fd_sc_hd__a221o_2              5         56.3           approved
   sky130_fd_sc_hd__a221o_4              5         106.4          approved
   sky130_fd_sc_hd__a221oi_1             60        525.5          approved
   sky130_fd_sc_hd__a221oi_2             146       2,192.1        approved
   sky130_fd_sc_hd__a221oi_4             125       3,284.4        approved
   sky130_fd_sc_hd__a222oi_1             23        230.2          approved
   sky130_fd_sc_hd__a22o_1               118       1,033.5        approved
   sky130_fd_sc_hd__a22o_2               11        110.1          approved
   sky130_fd_sc_hd__a22o_4               2         35.0           approved
   sky130_fd_sc_hd__a22oi_1              599       4,496.8        approved
   sky130_fd_sc_hd__a22oi_2              80        1,001.0        approved
   sky130_fd_sc_hd__a22oi_4              23        489.2          approved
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
   sky130_fd_sc_hd__a31oi_2              76        950.9          approved
   sky130_fd_sc_hd__a31oi_4              42        893.4          approved
   sky130_fd_sc_hd__a32o_1               44        440.4          approved
   sky130_fd_sc_hd__a32o_2               3         33.8           approved
   sky130_fd_sc_hd__a32oi_1              58        508.0          approved
   sky130_fd_sc_hd__a32oi_2              12        195.2          approved
   sky130_fd_sc_hd__a32oi_4              15        412.9          approved
   sky130_fd_sc_hd__and2_1               359       2,245.9        approved
   sky130_fd_sc_hd__and2_2               15        112.6          approved
   sky130_fd_sc_hd__and2_4               26        227.7          approved
   sky130_fd_sc_hd__and2b_1              1         7.5            approved
   sky130_fd_sc_hd__and2b_2              1         8.8            approved
   sky130_fd_sc_hd__and2b_4              1         10.0           approved
   sky130_fd_sc_hd__and3_1               335       2,095.8        approved
   sky130_fd_sc_hd__and3_2               28        210.2          approved
   sky130_fd_sc_hd__and3_4               9         101.3          approved
   sky130_fd_sc_hd__and3b_1              34        297.8          approved
   sky130_fd_sc_hd__and3b_2              1         10.0           approved
   sky130_fd_sc_hd__buf_1                468       1,756.7        approved
   sky130_fd_sc_hd__buf_2                4,283     21,435.6       approved
   sky130_fd_sc_hd__buf_4                2,479     18,610.3       approved
   sky130_fd_sc_hd__buf_6                1,725     19,424.9       approved
   sky130_fd_sc_hd__buf_8                3,769     56,589.3       approved
   sky130_fd_sc_hd__bufbuf_8             23        431.7          approved
   sky130_fd_sc_hd__clkbuf_1             45        168.9          approved
   sky130_fd_sc_hd__clkbuf_2             916       4,584.4        approved
   sky130_fd_sc_hd__clkbuf_4             306       2,297.2        approved
   sky130_fd_sc_hd__clkbuf_8             1,157     15,924.0       approved
   sky130_fd_sc_hd__clkinv_2             46        230.2          approved
   sky130_fd_sc_hd__clkinv_4             5         43.8           approved
   sky130_fd_sc_hd__conb_1               26        97.6           approved
   sky130_fd_sc_hd__diode_2              5,225     13,075.0       approved
   sky130_fd_sc_hd__dlxtn_4              1         18.8           approved
   sky130_fd_sc_hd__fill_1               37,121    46,445.8       physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_2               35,428    88,655.0       physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_4               20,694    103,569.3      physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_8               154,300   1,544,481.3    physical only (CORE SPACER)
   sky130_fd_sc_hd__inv_1                728       2,732.6        approved
   sky130_fd_sc_hd__inv_2                54        202.7          approved
   sky130_fd_sc_hd__inv_4                6         37.5           approved
   sky130_fd_sc_hd__inv_6                3         26.3           approved
   sky130_fd_sc_hd__inv_8                1         11.3           approved
   sky130_fd_sc_hd__maj3_1               903       9,038.7        approved
   sky130_fd_sc_hd__maj3_2               168       1,891.8        approved
   sky130_fd_sc_hd__maj3_4               7         96.3           approved
   sky130_fd_sc_hd__mux2_1               594       6,688.9        approved
   sky130_fd_sc_hd__mux2_2               63        709.4          approved
   sky130_fd_sc_hd__mux2_4               83        1,246.2        approved
   sky130_fd_sc_hd__mux2_8               4         105.1          approved
   sky130_fd_sc_hd__mux2i_1              835       8,358.0        approved
   sky130_fd_sc_hd__mux2i_2              102       1,403.8        approved
   sky130_fd_sc_hd__mux2i_4              92        2,072.0        approved
   sky130_fd_sc_hd__nand2_1              3,643     13,674.4       approved
   sky130_fd_sc_hd__nand2_2              83        519.2          approved
   sky130_fd_sc_hd__nand2_4              19        214.0          approved
   sky130_fd_sc_hd__nand2_8              5         100.1          approved
   sky130_fd_sc_hd__nand2b_1             397       2,483.6        approved
   sky130_fd_sc_hd__nand2b_2             19        166.4          approved
   sky130_fd_sc_hd__nand2b_4             6         82.6           approved
   sky130_fd_sc_hd__nand3_1              643       3,218.1        approved
   sky130_fd_sc_hd__nand3_2              54        540.5          approved
   sky130_fd_sc_hd__nand3_4              14        245.2          approved
   sky130_fd_sc_hd__nand3b_1             153       1,148.6        approved
   sky130_fd_sc_hd__nand3b_2             7         78.8           approved
   sky130_fd_sc_hd__nand3b_4             5         100.1          approved
   sky130_fd_sc_hd__nor2_1               2,772     10,405.0       approved
   sky130_fd_sc_hd__nor2_2               195       1,219.9        approved
   sky130_fd_sc_hd__nor2_4               149       1,677.9        approved
   sky130_fd_sc_hd__nor2_8               19        380.4          approved
   sky130_fd_sc_hd__nor2b_1              442       2,765.2        approved
   sky130_fd_sc_hd__nor2b_2              44        385.4          approved
   sky130_fd_sc_hd__nor2b_4              37        509.2          approved
   sky130_fd_sc_hd__nor3_1               283       1,416.4        approved
   sky130_fd_sc_hd__nor3_2               134       1,341.3        approved
   sky130_fd_sc_hd__nor3_4               75        1,219.9        approved
   sky130_fd_sc_hd__nor3b_1              72        540.5          approved
   sky130_fd_sc_hd__nor3b_2              36        450.4          approved
   sky130_fd_sc_hd__nor3b_4              10        187.7          approved
   sky130_fd_sc_hd__o211a_1              20        200.2          approved
   sky130_fd_sc_hd__o211a_2              1         10.0           approved
   sky130_fd_sc_hd__o211a_4              9         157.7          approved
   sky130_fd_sc_hd__o211ai_1             241       1,809.2        approved
   sky130_fd_sc_hd__o211ai_2             73        913.4          approved
   sky130_fd_sc_hd__o211ai_4             17        361.6          approved
   sky130_fd_sc_hd__o21a_1               158       1,186.1        approved
   sky130_fd_sc_hd__o21a_2               5         43.8           approved
   sky130_fd_sc_hd__o21a_4               1         15.0           approved
   sky130_fd_sc_hd__o21ai_1              1,694     8,478.1        approved
   sky130_fd_sc_hd__o21ai_2              211       1,848.0        approved
   sky130_fd_sc_hd__o21ai_4              144       2,342.2        approved
   sky130_fd_sc_hd__o21ba_1              3         30.0           approved
   sky130_fd_sc_hd__o21ba_4              1         16.3           approved
   sky130_fd_sc_hd__o21bai_1             31        232.7          approved
   sky130_fd_sc_hd__o21bai_2             12        135.1          approved
   sky130_fd_sc_hd__o21bai_4             3         56.3           approved
   sky130_fd_sc_hd__o221a_2              34        382.9          approved
   sky130_fd_sc_hd__o221a_4              1         20.0           approved
   sky130_fd_sc_hd__o221ai_1             53        464.2          approved
   sky130_fd_sc_hd__o221ai_2             53        795.8          approved
   sky130_fd_sc_hd__o221ai_4             72        1,891.8        approved
   sky130_fd_sc_hd__o22a_1               34        297.8          approved
   sky130_fd_sc_hd__o22ai_1              686       4,291.6        approved
   sky130_fd_sc_hd__o22ai_2              92        1,151.1        approved
   sky130_fd_sc_hd__o22ai_4              50        1,001.0        approved
   sky130_fd_sc_hd__o2bb2ai_1            22        192.7          approved
   sky130_fd_sc_hd__o2bb2ai_2            16        240.2          approved
   sky130_fd_sc_hd__o2bb2ai_4            5         137.6          approved
   sky130_fd_sc_hd__o311a_1              9         90.1           approved
   sky130_fd_sc_hd__o311ai_1             17        148.9          approved
   sky130_fd_sc_hd__o311ai_2             79        1,285.0        approved
   sky130_fd_sc_hd__o311ai_4             52        1,366.3        approved
   sky130_fd_sc_hd__o31a_1               56        490.5          approved
   sky130_fd_sc_hd__o31a_2               5         50.0           approved
   sky130_fd_sc_hd__o31a_4               3         52.6           approved
   sky130_fd_sc_hd__o31ai_1              71        533.0          approved
   sky130_fd_sc_hd__o31ai_2              80        1,001.0        approved
   sky130_fd_sc_hd__o31ai_4              73        1,552.7        approved
   sky130_fd_sc_hd__o32a_1               20        200.2          approved
   sky130_fd_sc_hd__o32a_2               3         33.8           approved
   sky130_fd_sc_hd__o32ai_1              19        166.4          approved
   sky130_fd_sc_hd__o32ai_2              29        471.7          approved
   sky130_fd_sc_hd__o32ai_4              5         137.6          approved
   sky130_fd_sc_hd__or2_1                42        262.8          approved
   sky130_fd_sc_hd__or2_2                157       982.2          approved
   sky130_fd_sc_hd__or2_4                23        201.4          approved
   sky130_fd_sc_hd__or2b_1               1         7.5            approved
   sky130_fd_sc_hd__or3_1                125       782.0          approved
   sky130_fd_sc_hd__or3_2                3         22.5           approved
   sky130_fd_sc_hd__or3_4                37        416.6          approved
   sky130_fd_sc_hd__or3b_1               4         35.0           approved
   sky130_fd_sc_hd__or3b_2               29        254.0          approved
   sky130_fd_sc_hd__or3b_4               12        135.1          approved
   sky130_fd_sc_hd__sdfrtp_1             376       11,761.3       approved
   sky130_fd_sc_hd__sdfrtp_2             167       5,432.7        approved
   sky130_fd_sc_hd__sdfrtp_4             90        3,153.0        approved
   sky130_fd_sc_hd__sdfstp_1             11        371.6          approved
   sky130_fd_sc_hd__sdfstp_2             18        630.6          approved
   sky130_fd_sc_hd__sdfstp_4             20        750.7          approved
   sky130_fd_sc_hd__sdfxtp_1             3,150     82,766.9       approved
   sky130_fd_sc_hd__sdfxtp_2             595       16,378.2       approved
   sky130_fd_sc_hd__sdfxtp_4             515       15,464.8       approved
   sky130_fd_sc_hd__sdlclkp_4            51        1,148.6        approved
   sky130_fd_sc_hd__tapvpwrvgnd_1        31,118    38,934.8       physical only (CORE WELLTAP)
   sky130_fd_sc_hd__xnor2_1              1,215     10,641.5       approved
   sky130_fd_sc_hd__xnor2_2              600       9,759.4        approved
   sky130_fd_sc_hd__xnor2_4              20        550.5          approved
   sky130_fd_sc_hd__xnor3_1              115       2,590.0        approved
   sky130_fd_sc_hd__xnor3_2              6         142.6          approved
   sky130_fd_sc_hd__xor2_1               682       5,973.2        approved
   sky130_fd_sc_hd__xor2_2               161       2,618.8        approved
   sky130_fd_sc_hd__xor2_4               112       3,083.0        approved
   sky130_fd_sc_hd__xor3_1               156       3,708.6        approved
   sky130_fd_sc_hd__xor3_2               19        475.5          approved
   sky130_sram_1kbyte_1rw1r_32x256_8     1         190,712.5      macro
   sky130_sram_2kbyte_1rw1r_32x512_8     5         1,422,692.4    macro
   ====================================  ========  =============  ========================================
