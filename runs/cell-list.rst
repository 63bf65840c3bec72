==============================
Cell list of the final netlist
==============================

This file is written by ``scripts/cell_list.py`` (``make cells-report``). It lists the layout ``build/flow/results/sky130hd/stim/base/6_final.def`` of the run second-pass (commit d27c750), written from the routed database ``build/flow/results/sky130hd/stim/base/6_final.odb`` (SHA-256 ``93cd4112a5cbafc8``). The approval of each cell is that of ``scripts/layout_report.py cells`` against the approved list that ``scripts/approved_cells.py`` builds from the kit library.

1 Summary
=========

The layout holds 334,031 instances of 193 cell types, of which 191 are standard cells and 2 are SRAM macros. No cell type is outside the approved list.

The table gives the instances by class.

.. table:: Instances by class

   ================  =========  =============
   Class             Count      Area (um2)
   ================  =========  =============
   flops             4,943      137,440.6
   clock gates       51         1,148.6
   clock buffers     2,709      24,852.6
   hold buffers      2,738      13,813.2
   repair buffers    8,297      89,697.3
   drive buffers     444        6,651.4
   antenna diodes    3,490      8,733.4
   logic             29,172     224,733.0
   tap               31,626     39,570.5
   fill/decap        250,555    1,800,045.1
   macros            6          1,613,404.9
   total             334,031    3,960,090.6
   ================  =========  =============

The netlist was compared with the layout as follows.

.. table:: Netlist against layout

   ======  ========================================================================
   Result  Comparison
   ======  ========================================================================
   pass    every netlist instance is placed (48360 instances)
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
   sky130_fd_sc_hd__a211o_1              169       1,480.2        approved
   sky130_fd_sc_hd__a211o_2              7         70.1           approved
   sky130_fd_sc_hd__a211o_4              2         35.0           approved
   sky130_fd_sc_hd__a211oi_1             147       1,103.6        approved
   sky130_fd_sc_hd__a211oi_2             107       1,338.8        approved
   sky130_fd_sc_hd__a211oi_4             73        1,461.4        approved
   sky130_fd_sc_hd__a21bo_2              4         40.0           approved
   sky130_fd_sc_hd__a21boi_1             70        525.5          approved
   sky130_fd_sc_hd__a21boi_2             11        123.9          approved
   sky130_fd_sc_hd__a21boi_4             3         56.3           approved
   sky130_fd_sc_hd__a21o_1               209       1,569.0        approved
   sky130_fd_sc_hd__a21o_2               2         17.5           approved
   sky130_fd_sc_hd__a21oi_1              1,375     6,881.6        approved
   sky130_fd_sc_hd__a21oi_2              286       2,504.9        approved
   sky130_fd_sc_hd__a21oi_4              172       2,797.7        approved
   sky130_fd_sc_hd__a221o_1              67        670.6          approved
   sky130_fd_sc_hd__a221o_2              3         33.8           approved
   sky130_fd_sc_hd__a221o_4              3         63.8           approved
   sky130_fd_sc_hd__a221oi_1             84        735.7          approved
   sky130_fd_sc_hd__a221oi_2             120       1,801.7        approved
   sky130_fd_sc_hd__a221oi_4             121       3,179.3        approved
   sky130_fd_sc_hd__a222oi_1             22        220.2          approved
   sky130_fd_sc_hd__a22o_1               107       937.1          approved
   sky130_fd_sc_hd__a22o_2               14        140.1          approved
   sky130_fd_sc_hd__a22o_4               2         35.0           approved
   sky130_fd_sc_hd__a22oi_1              590       4,429.2        approved
   sky130_fd_sc_hd__a22oi_2              79        988.4          approved
   sky130_fd_sc_hd__a22oi_4              26        553.0          approved
   sky130_fd_sc_hd__a2bb2oi_1            38        332.8          approved
   sky130_fd_sc_hd__a2bb2oi_2            3         45.0           approved
   sky130_fd_sc_hd__a311o_1              61        610.6          approved
   sky130_fd_sc_hd__a311o_2              1         11.3           approved
   sky130_fd_sc_hd__a311o_4              2         40.0           approved
   sky130_fd_sc_hd__a311oi_1             37        324.1          approved
   sky130_fd_sc_hd__a311oi_2             3         45.0           approved
   sky130_fd_sc_hd__a311oi_4             17        446.7          approved
   sky130_fd_sc_hd__a31o_1               35        306.5          approved
   sky130_fd_sc_hd__a31o_2               1         8.8            approved
   sky130_fd_sc_hd__a31oi_1              417       2,608.8        approved
   sky130_fd_sc_hd__a31oi_2              80        1,001.0        approved
   sky130_fd_sc_hd__a31oi_4              39        829.5          approved
   sky130_fd_sc_hd__a32o_1               40        400.4          approved
   sky130_fd_sc_hd__a32o_2               6         67.6           approved
   sky130_fd_sc_hd__a32o_4               1         21.3           approved
   sky130_fd_sc_hd__a32oi_1              57        499.2          approved
   sky130_fd_sc_hd__a32oi_2              11        178.9          approved
   sky130_fd_sc_hd__a32oi_4              15        412.9          approved
   sky130_fd_sc_hd__and2_1               367       2,296.0        approved
   sky130_fd_sc_hd__and2_2               11        82.6           approved
   sky130_fd_sc_hd__and2_4               24        210.2          approved
   sky130_fd_sc_hd__and2b_1              1         7.5            approved
   sky130_fd_sc_hd__and2b_2              1         8.8            approved
   sky130_fd_sc_hd__and2b_4              1         10.0           approved
   sky130_fd_sc_hd__and3_1               323       2,020.7        approved
   sky130_fd_sc_hd__and3_2               10        75.1           approved
   sky130_fd_sc_hd__and3_4               38        427.9          approved
   sky130_fd_sc_hd__and3b_1              35        306.5          approved
   sky130_fd_sc_hd__and3b_2              2         20.0           approved
   sky130_fd_sc_hd__buf_1                382       1,433.9        approved
   sky130_fd_sc_hd__buf_2                4,559     22,816.9       approved
   sky130_fd_sc_hd__buf_4                2,056     15,434.8       approved
   sky130_fd_sc_hd__buf_6                2,623     29,537.1       approved
   sky130_fd_sc_hd__buf_8                3,553     53,346.2       approved
   sky130_fd_sc_hd__bufbuf_8             2         37.5           approved
   sky130_fd_sc_hd__clkbuf_1             1,291     4,845.9        approved
   sky130_fd_sc_hd__clkbuf_2             932       4,664.5        approved
   sky130_fd_sc_hd__clkbuf_4             304       2,282.2        approved
   sky130_fd_sc_hd__clkbuf_8             1,524     20,975.1       approved
   sky130_fd_sc_hd__clkinv_2             42        210.2          approved
   sky130_fd_sc_hd__clkinv_4             4         35.0           approved
   sky130_fd_sc_hd__conb_1               25        93.8           approved
   sky130_fd_sc_hd__diode_2              3,490     8,733.4        approved
   sky130_fd_sc_hd__dlxtn_4              1         18.8           approved
   sky130_fd_sc_hd__fill_1               37,399    46,793.6       physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_2               36,328    90,907.2       physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_4               21,506    107,633.2      physical only (CORE SPACER)
   sky130_fd_sc_hd__fill_8               155,322   1,554,711.1    physical only (CORE SPACER)
   sky130_fd_sc_hd__inv_1                711       2,668.8        approved
   sky130_fd_sc_hd__inv_2                56        210.2          approved
   sky130_fd_sc_hd__inv_4                6         37.5           approved
   sky130_fd_sc_hd__inv_6                3         26.3           approved
   sky130_fd_sc_hd__maj3_1               883       8,838.5        approved
   sky130_fd_sc_hd__maj3_2               174       1,959.4        approved
   sky130_fd_sc_hd__maj3_4               13        178.9          approved
   sky130_fd_sc_hd__mux2_1               597       6,722.7        approved
   sky130_fd_sc_hd__mux2_2               62        698.2          approved
   sky130_fd_sc_hd__mux2_4               78        1,171.1        approved
   sky130_fd_sc_hd__mux2_8               2         52.6           approved
   sky130_fd_sc_hd__mux2i_1              851       8,518.2        approved
   sky130_fd_sc_hd__mux2i_2              100       1,376.3        approved
   sky130_fd_sc_hd__mux2i_4              91        2,049.5        approved
   sky130_fd_sc_hd__nand2_1              3,638     13,655.6       approved
   sky130_fd_sc_hd__nand2_2              77        481.7          approved
   sky130_fd_sc_hd__nand2_4              19        214.0          approved
   sky130_fd_sc_hd__nand2_8              4         80.1           approved
   sky130_fd_sc_hd__nand2b_1             371       2,321.0        approved
   sky130_fd_sc_hd__nand2b_2             19        166.4          approved
   sky130_fd_sc_hd__nand2b_4             3         41.3           approved
   sky130_fd_sc_hd__nand3_1              629       3,148.0        approved
   sky130_fd_sc_hd__nand3_2              54        540.5          approved
   sky130_fd_sc_hd__nand3_4              18        315.3          approved
   sky130_fd_sc_hd__nand3b_1             154       1,156.1        approved
   sky130_fd_sc_hd__nand3b_2             4         45.0           approved
   sky130_fd_sc_hd__nand3b_4             5         100.1          approved
   sky130_fd_sc_hd__nor2_1               2,742     10,292.4       approved
   sky130_fd_sc_hd__nor2_2               185       1,157.4        approved
   sky130_fd_sc_hd__nor2_4               142       1,599.0        approved
   sky130_fd_sc_hd__nor2_8               15        300.3          approved
   sky130_fd_sc_hd__nor2b_1              434       2,715.1        approved
   sky130_fd_sc_hd__nor2b_2              46        402.9          approved
   sky130_fd_sc_hd__nor2b_4              31        426.7          approved
   sky130_fd_sc_hd__nor3_1               292       1,461.4        approved
   sky130_fd_sc_hd__nor3_2               132       1,321.3        approved
   sky130_fd_sc_hd__nor3_4               57        927.1          approved
   sky130_fd_sc_hd__nor3b_1              79        593.1          approved
   sky130_fd_sc_hd__nor3b_2              33        412.9          approved
   sky130_fd_sc_hd__nor3b_4              7         131.4          approved
   sky130_fd_sc_hd__o211a_1              21        210.2          approved
   sky130_fd_sc_hd__o211a_4              9         157.7          approved
   sky130_fd_sc_hd__o211ai_1             223       1,674.1        approved
   sky130_fd_sc_hd__o211ai_2             76        950.9          approved
   sky130_fd_sc_hd__o211ai_4             22        467.9          approved
   sky130_fd_sc_hd__o21a_1               158       1,186.1        approved
   sky130_fd_sc_hd__o21a_2               4         35.0           approved
   sky130_fd_sc_hd__o21a_4               3         45.0           approved
   sky130_fd_sc_hd__o21ai_1              1,666     8,338.0        approved
   sky130_fd_sc_hd__o21ai_2              240       2,102.0        approved
   sky130_fd_sc_hd__o21ai_4              134       2,179.6        approved
   sky130_fd_sc_hd__o21ba_1              3         30.0           approved
   sky130_fd_sc_hd__o21ba_4              1         16.3           approved
   sky130_fd_sc_hd__o21bai_1             31        232.7          approved
   sky130_fd_sc_hd__o21bai_2             9         101.3          approved
   sky130_fd_sc_hd__o21bai_4             1         18.8           approved
   sky130_fd_sc_hd__o221a_2              34        382.9          approved
   sky130_fd_sc_hd__o221a_4              1         20.0           approved
   sky130_fd_sc_hd__o221ai_1             60        525.5          approved
   sky130_fd_sc_hd__o221ai_2             47        705.7          approved
   sky130_fd_sc_hd__o221ai_4             68        1,786.7        approved
   sky130_fd_sc_hd__o22a_1               34        297.8          approved
   sky130_fd_sc_hd__o22ai_1              680       4,254.1        approved
   sky130_fd_sc_hd__o22ai_2              95        1,188.6        approved
   sky130_fd_sc_hd__o22ai_4              42        840.8          approved
   sky130_fd_sc_hd__o2bb2ai_1            22        192.7          approved
   sky130_fd_sc_hd__o2bb2ai_2            15        225.2          approved
   sky130_fd_sc_hd__o2bb2ai_4            6         165.2          approved
   sky130_fd_sc_hd__o311a_1              9         90.1           approved
   sky130_fd_sc_hd__o311ai_1             21        183.9          approved
   sky130_fd_sc_hd__o311ai_2             69        1,122.3        approved
   sky130_fd_sc_hd__o311ai_4             56        1,471.4        approved
   sky130_fd_sc_hd__o31a_1               60        525.5          approved
   sky130_fd_sc_hd__o31a_2               2         20.0           approved
   sky130_fd_sc_hd__o31a_4               2         35.0           approved
   sky130_fd_sc_hd__o31ai_1              86        645.6          approved
   sky130_fd_sc_hd__o31ai_2              69        863.3          approved
   sky130_fd_sc_hd__o31ai_4              73        1,552.7        approved
   sky130_fd_sc_hd__o32a_1               22        220.2          approved
   sky130_fd_sc_hd__o32a_4               1         22.5           approved
   sky130_fd_sc_hd__o32ai_1              14        122.6          approved
   sky130_fd_sc_hd__o32ai_2              31        504.2          approved
   sky130_fd_sc_hd__o32ai_4              5         137.6          approved
   sky130_fd_sc_hd__or2_1                45        281.5          approved
   sky130_fd_sc_hd__or2_2                161       1,007.2        approved
   sky130_fd_sc_hd__or2_4                22        192.7          approved
   sky130_fd_sc_hd__or2b_1               1         7.5            approved
   sky130_fd_sc_hd__or3_1                120       750.7          approved
   sky130_fd_sc_hd__or3_2                3         22.5           approved
   sky130_fd_sc_hd__or3_4                36        405.4          approved
   sky130_fd_sc_hd__or3b_1               3         26.3           approved
   sky130_fd_sc_hd__or3b_2               29        254.0          approved
   sky130_fd_sc_hd__or3b_4               11        123.9          approved
   sky130_fd_sc_hd__sdfrtp_1             355       11,104.4       approved
   sky130_fd_sc_hd__sdfrtp_2             178       5,790.6        approved
   sky130_fd_sc_hd__sdfrtp_4             100       3,503.4        approved
   sky130_fd_sc_hd__sdfstp_1             7         236.5          approved
   sky130_fd_sc_hd__sdfstp_2             18        630.6          approved
   sky130_fd_sc_hd__sdfstp_4             24        900.9          approved
   sky130_fd_sc_hd__sdfxtp_1             2,982     78,352.6       approved
   sky130_fd_sc_hd__sdfxtp_2             589       16,213.0       approved
   sky130_fd_sc_hd__sdfxtp_4             689       20,689.8       approved
   sky130_fd_sc_hd__sdlclkp_4            51        1,148.6        approved
   sky130_fd_sc_hd__tapvpwrvgnd_1        31,626    39,570.5       physical only (CORE WELLTAP)
   sky130_fd_sc_hd__xnor2_1              1,207     10,571.4       approved
   sky130_fd_sc_hd__xnor2_2              536       8,718.4        approved
   sky130_fd_sc_hd__xnor2_4              39        1,073.5        approved
   sky130_fd_sc_hd__xnor3_1              106       2,387.3        approved
   sky130_fd_sc_hd__xnor3_2              15        356.6          approved
   sky130_fd_sc_hd__xor2_1               669       5,859.4        approved
   sky130_fd_sc_hd__xor2_2               178       2,895.3        approved
   sky130_fd_sc_hd__xor2_4               113       3,110.5        approved
   sky130_fd_sc_hd__xor3_1               160       3,803.6        approved
   sky130_fd_sc_hd__xor3_2               15        375.4          approved
   sky130_sram_1kbyte_1rw1r_32x256_8     1         190,712.5      macro
   sky130_sram_2kbyte_1rw1r_32x512_8     5         1,422,692.4    macro
   ====================================  ========  =============  ========================================
