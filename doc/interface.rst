===========================
Ljutomer-STIM interface
===========================

1 Ports
=======

All data ports are timed from the mean clock arrival at the registers. Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output carries 20 fF. The budgets below are the functional mode's.

.. table:: Ports

   ====================  =====  =====  ======  =======  =======  ================================================
   Port                  Dir    Width  Edge    Clock    Budget   Function
   ====================  =====  =====  ======  =======  =======  ================================================
   ``clk``               in     1      North            12.8 ns  Core clock
   ``rst_n``             in     1      North                     Core reset, low active
   ``pclk``              in     1      North            40 ns    APB clock
   ``presetn``           in     1      North                     APB reset, low active
   ``row_tdata``         in     64     North   clk      6.4 ns   Row word
   ``row_tvalid``        in     1      North   clk      6.4 ns   Row beat valid
   ``row_tlast``         in     1      North   clk      6.4 ns   Last beat of a row
   ``row_tuser``         in     24     North   clk      6.4 ns   Row tag, sampled on beat 0
   ``row_tready``        out    1      North   clk      6.4 ns   Row beat accepted when high with valid
   ``apb_paddr``         in     12     North   pclk     16 ns    Byte address
   ``apb_psel``          in     1      North   pclk     16 ns    Select
   ``apb_penable``       in     1      North   pclk     16 ns    Access phase
   ``apb_pwrite``        in     1      North   pclk     16 ns    Write
   ``apb_pwdata``        in     32     North   pclk     16 ns    Write data
   ``apb_pstrb``         in     4      North   pclk     16 ns    Byte strobes
   ``apb_prdata``        out    32     North   pclk     16 ns    Read data
   ``apb_pready``        out    1      North   pclk     16 ns    Ready
   ``apb_pslverr``       out    1      North   pclk     16 ns    Error
   ``rb_in``             in     128    South   clk      5.8 ns   Heater-check readback from the driver array
   ``rb_out``            out    128    North   clk      5.8 ns   Readback two cycles later
   ``pat_data``          out    128    South   clk      4.5 ns   Beat: lane k in bits 16k+15:16k, slot s in bit s
   ``pat_valid``         out    1      South   clk      4.5 ns   Beat valid
   ``pat_last``          out    1      South   clk      4.5 ns   Beat 255 of a period
   ``pat_ready``         in     1      South   clk      4.5 ns   Driver array accepts the beat
   ``pat_strobe``        out    1      South   clk      4.5 ns   Drop start, one cycle
   ``web_enc_a``         in     1      West                      Encoder channel A, asynchronous
   ``web_enc_b``         in     1      West                      Encoder channel B, asynchronous
   ``web_splice``        in     1      West                      Splice passing, asynchronous level
   ``scan_en``           in     1      West    test     40%      Scan shift enable
   ``scan_mode``         in     1      West    test     40%      Scan mode, bypasses reset synchronizers
   ``scan_in``           in     8      West    test     40%      Chain inputs
   ``scan_out``          out    8      West    test     40%      Chain outputs
   ====================  =====  =====  ======  =======  =======  ================================================

1.1 Row stream
--------------

The row stream is an AXI4-Stream sink. A beat is taken in a cycle with ``row_tvalid`` and ``row_tready`` both high. A row
is 32 beats, word 0 first, and ``row_tlast`` marks beat 31. ``row_tuser[15:0]`` is the row's index in its page and
``row_tuser[23:16]`` its page number modulo 256, both sampled on beat 0. ``row_tready`` is low in reset and rises one cycle
after the core's synchronized reset releases, three ``clk`` cycles after ``rst_n`` rises. It is also low while all 16
slots are taken.

1.2 Pattern
-----------

A beat is taken in a cycle with ``pat_valid`` and ``pat_ready`` both high. While ``pat_valid`` is high and ``pat_ready`` low
the beat holds. ``pat_last`` is high with beat 255 of each period. The driver array counts beats from the first beat after
reset and after each ``pat_last``, and fires a complete pattern at the next ``pat_strobe``.

1.3 APB
-------

The APB port follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. Every access has wait states while it crosses to the
core clock. ``apb_prdata`` is valid in the cycle with ``apb_pready`` high and is 0 with an error. Byte strobes apply to
register writes and table writes. A read ignores them.

2 Registers
===========

Registers are 32 bits wide at word addresses. An unaligned address, an address of 0x080 or above, or an offset that the
table does not list completes with ``apb_pslverr``. Configuration registers
(C) accept writes only while ``STATUS.STATE`` is stopped, and otherwise complete with ``apb_pslverr`` and change nothing.
Control registers (W) accept writes in every state. Read-only registers (R) complete a write with ``apb_pslverr``. Every
register but ``TABLE_DATA`` can be read in every state.

.. table:: Register map

   ========  =====================  ====  ==========  ===========================================================
   Offset    Name                   Kind  Reset       Fields
   ========  =====================  ====  ==========  ===========================================================
   0x000     ``CONTROL``            W     0           0: ``RUN``
   0x004     ``STATUS``             R     0           1:0 ``STATE`` (0 stopped, 1 running, 2 stopping), 2 web moving,
                                                      3 band valid, 9:4 band of the current set, 10 history sweep
   0x008     ``FLAGS``              W     0           Sticky flags, write 1 to clear (table 3)
   0x00C     ``DROP_PERIOD``        C     264         15:0 drop period in cycles, floor 264, reads back
                                                      as written
   0x010     ``EDGES_PER_ROW``      C     0x00010000  31:0 edges per row, unsigned 16.16, floor 1.0, reads
                                                      back as written
   0x014     ``PAGE_ROWS``          C     0           15:0 printed rows per page
   0x018     ``GAP_ROWS``           C     0           15:0 gap rows after each page
   0x01C     ``BAND_CONFIG``        C     0           15:0 ``BAND_BASE``, 19:16 ``BAND_SHIFT``
   0x020     ``EXERCISE_INTERVAL``  C     0           15:0 drop starts between exercise periods, 0 off
   0x024     ``XT_THIS``            C     0           Signed 6-bit ``CT[d]`` in bits 8d+5:8d, d = 0 to 3
   0x028     ``XT_LAST``            C     0           Signed 6-bit ``CL[d]`` in bits 8d+5:8d, d = 0 to 3
   0x030     ``TABLE_ADDR``         C     0           10:9 table (0 waveform, 1 trim low, 2 trim high), 8:0 word
   0x034     ``TABLE_DATA``         C     (table)     Table word at ``TABLE_ADDR``
   0x040     ``DROP_COUNT``         R     0           Drop starts since the start
   0x044     ``PRINT_COUNT``        R     0           Periods that printed a row
   0x048     ``LATE_SKIP_COUNT``    R     0           15:0 ``LATE_COUNT``, 31:16 ``SKIP_COUNT``
   0x04C     ``DISCARD_COUNT``      R     0           15:0 ``DISCARD_COUNT``, 31:16 ``UNDERRUN_COUNT``
   0x050     ``EDGE_PERIOD``        R     0xFFFF      15:0 edge period in cycles
   ========  =====================  ====  ==========  ===========================================================

Bits of a field that the table does not list read as 0 and ignore writes. Coefficient fields beyond ``CROSSTALK_REACH``
are stored but not used. The counters saturate at their largest value and clear at each start.

2.1 CONTROL
-----------

Writing ``RUN`` = 1 while stopped starts the block, and writing ``RUN`` = 0 while running requests a stop (specification,
section 5.1). Writing ``RUN`` = 1 while stopping completes with ``apb_pslverr`` and changes nothing. Any other write of
``CONTROL`` is accepted and has no effect beyond storing ``RUN``. ``RUN`` reads back as stored. ``RUN`` is written only
when ``apb_pstrb[0]`` is 1, and a write to ``FLAGS`` clears only the flags in strobed bytes.

2.2 Table access
----------------

The tables are reached through ``TABLE_ADDR`` and ``TABLE_DATA``, because the 4 KB window is smaller than their 1,536 words.
Each access of ``TABLE_DATA`` reads or writes the word at ``TABLE_ADDR`` on port 0 of the table's macro, and then adds 1 to
``TABLE_ADDR`` across its 11 bits, so the three tables can be streamed in one run of 1,536 accesses. A write uses
``apb_pstrb`` as the macro's byte mask. It reaches the macro only after the access has completed without error, and the
next access waits for it, so software sees no difference. Table 3 completes with ``apb_pslverr``, as does any table access while not stopped,
and neither changes ``TABLE_ADDR``.

.. table:: Flags

   =====  =================  ============================================================
   Bit    Name               Set when
   =====  =================  ============================================================
   0      ``LATE``           A drop start found the previous period not free by cycle 1
   1      ``SKIPPED``        A drop start found a period waiting and was skipped
   2      ``UNDERRUN``       A print period found no row with its tag at the buffer head
   3      ``DISCARDED``      A stale row was discarded
   4      ``DOUBLE_ROW``     Two positions were due at one drop start, or the due queue was full
   5      ``OUT_OF_BAND``    A position fell due while the web moved outside the band table
   6      ``ENCODER_ERROR``  Both encoder channels changed in one step
   7      ``SPLICE``         A drop start saw ``web_splice`` high
   8      ``FRAME_ERROR``    A row had ``row_tlast`` on the wrong beat
   =====  =================  ============================================================

A flag set and cleared in the same cycle stays set.

3 Where requests meet
=====================

The table states the outcome wherever two requests can meet on one address or resource.

.. table:: Shared resources

   ==========================================  =====================================================================
   Meeting                                     Outcome
   ==========================================  =====================================================================
   Row write and read of one row slot          Cannot meet. A slot is read only after its last beat is written, and
                                               written again only after it is freed.
   History read and write-back                 Within a period, port 1 reads group ``g+1`` while port 0 writes group
                                               ``g-1``. A period begins only after the previous period's write of
                                               group 255, so its read of group 0 on port 0 never meets a write.
   Table access and engine reads               Cannot meet. Table access needs the stopped state, in which no engine
                                               reads.
   Write during the stop transition            Completes with ``apb_pslverr`` and changes nothing, for configuration,
                                               tables and ``RUN`` = 1. The first write after ``STATE`` shows stopped
                                               is accepted.
   Stall at a period boundary                  Beats leave in order. Descriptors, offset and previous energies switch
                                               with group 0 of the new period.
   Flag set and write-1-to-clear               The flag stays set.
   Counter increment and start                 The start clears the counter, and the increment is lost.
   APB access and ``rst_n``                    Section 4.3 of the specification: error, no effect.
   APB access and ``presetn``                  Carried out at most once, or not at all.
   Two stale rows and a period start           The start uses the head as it stands in cycle 0. A stale head gives an
                                               underrun.
   ==========================================  =====================================================================
