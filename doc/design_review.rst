===========================
Ljutomer-STIM design review
===========================

1 Scope
=======

The plan was reviewed against the requirements before any design work, by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Every fault below was shown with a failing case. The plan was fixed as stated, and the specification carries the
fix. A second pass over the plan gave rows S1 to S6, and the change of the pattern datapath from a stalled pipeline to
credit gave row C1. The floorplan strips, the readback and SRAM-output placement, the single register tree and the repair
order of the third pass were reviewed the same way before their first full run, and gave rows P1 to P6. Rows A1 and A2
are faults found in the laid-out design by working cases against the specification. Their fixes change the due queue and
the table write path, and have not had a review pass of their own.

2 Findings
==========

The table lists each failing case, its severity, the fix and the test or run that covers it. A test named ``run`` is a
testbench run, and a stage name is a flow run recorded in runs/.

.. table:: Review findings

   =====  ========  ======================================================  ===============================================  ================================================
   Row    Severity  Failing case                                            Fix                                              Covered by
   =====  ========  ======================================================  ===============================================  ================================================
   R1     High      The SRAM supply rings on met3 and met4 are boxed by     The block carries the chip grid's met5 straps    CI placement fails on an unconnected supply;
                    obstructions in the macro LEF, so no met4 strap can     as its supply pins, with via4 onto every ring    early sign-off on the placed database; grid and
                    reach them and the six macros stay unpowered.           bar. Signals stay on met1 to met4.               macros checks of the full run.
   R2     High      Lanes 6 and 7 of group 0 need the classes of nozzles    The resolver classes the group's eight lanes     Bench run ``boundaries``: printing nozzles 6 to 9,
                    8 and 9 one cycle before group 1 is classed, so         and the next group's first R lanes in one        62 to 66 and 2,040 to 2,047, beat by beat.
                    crosstalk is wrong on a quarter of the nozzles.         cycle; history of groups 0 and 1 is read on
                                                                            both ports; the next row word is read before
                                                                            group 8k+7.
   R3     High      A scale of drops per edge changes with web speed, so    The scale is edges per row and the placement     Bench run ``speeds``: each row's period and
                    rows print at the wrong pitch at all but one speed.     counts core cycles against the drop period.      offset at two web speeds.
   R4     High      Cycle 6 held a 10-operand sum, a 20-bit add and two     The trimmed base enters the carry-save tree as   Placed timing at ss; sign-off setup at ss.
                    trim adds, about 13 ns against 10.7 ns.                 one operand; the split moves to the raster
                                                                            stage.
   R5     High      After ``rst_n`` alone the acknowledge is 0 while the    Either reset clears the handshake on both        Bench run ``resets``: each reset alone in every
                    request is still 1, so the last write runs again; an    sides through synchronized levels; an access     cycle of a transfer, first access after release,
                    access during core reset waits for the whole reset.     while the core is in reset ends with an error.   both together, minimum length.
   R6     High      With ``pat_ready`` low across a period boundary,        Every group carries its period's plan;           Bench run ``stalls``: ``pat_ready`` low for 1, 2,
                    group 255 is formed with the next band's descriptors,   descriptors switch with group 0; a shadow set    5, 8, 9 and 300 cycles with band changes.
                    and a late band choice swaps a half-loaded set.         swaps only when complete.
   R7     High      A wrapping edge counter reads a slow web as fast, a     The counter saturates, the web is stopped        Bench run ``encoder``: stopped web, a gap beyond
                    stopped web keeps printing, and dither selects a fast   after twice the period, only net forward edges   65,535 cycles, dither.
                    band.                                                   count, out-of-band speeds give catch drops.
   R8     High      A trim write while running takes port 0 from an         Configuration and tables accept writes only      Bench run ``writes``: every class of write
                    engine read and corrupts two nozzles' patterns.         while stopped; other writes end with an error.   while running, and the first write after stop.
   R9     Medium    A plain row queue prints a late row at the next row's   Rows carry their page and index; stale rows      Bench run ``underrun``: underruns of 1 and 3 periods,
                    place and shifts every later row.                       are discarded and counted.                       start with the web at speed.
   R10    Medium    After a band change the last-drop taps need the old     The outgoing set's energies are kept for the     Bench run ``stalls``: band change with printing
                    band's energies, which the shadow load overwrote.       following period.                                nozzles on both sides.
   R11    Medium    A 12-bit byte address cannot map 1,536 table words.     Address register with auto-increment and data    Bench run ``tables``: load and read back every
                                                                            register.                                        table, last word of each.
   R12    Medium    The SRAM address and mask pins allow 40 ps of slew,     A strong buffer near each pin, held to the       Electrical check of the full run.
                    which no approved cell gives at ss.                     SDC's limit and listed as a macro pin.
   R13    Medium    Port 1 address bits and port 0 data lie on far faces,   Far-face pins get their own flop and driver in   Global-route congestion map of the placed trial
                    so about 115 nets cross the lower macro row.            the far band, counted in the channel budget.     netlist, in runs/.
   S1     Medium    An offset of 8 moves a late sub-pulse in slots 9 to     The offset is a shift in slots, and each         Bench run ``boundaries`` with offsets up to 15;
                    11 to slots 17 to 19, outside the 16 slots.             sub-pulse is clamped to end by slot 15 at its    model tests of the raster clamp.
                                                                            full width.
   S2     High      Rows were spaced by period times scale without any      The distance to the next row moves by exactly    Bench run ``speeds`` with one edge 100 cycles
                    tie to edge count, so one early edge moves every later  one edge per edge; the multiply only             early.
                    row.                                                    interpolates inside an edge interval.
   S3     High      A reset synchronizer in the other domain clears the     Each reset reaches the other domain as a         Bench run ``resets``; the crossings check.
                    handshake flops asynchronously while that domain runs,  synchronized level, one stage ahead of the
                    which can capture a false write.                        toggles, and clears them synchronously.
   S4     High      A replaced drop still needs 256 beats, so after a long  A skipped period sends no beats, at most one      Bench run ``stalls`` with ``pat_ready`` low from
                    stall every later drop is replaced.                     period waits, and each period recovers 4         cycle 100 to 700.
                                                                            cycles.
   S5     Medium    After a short stall, group 255's history write meets    A period begins four cycles after the previous   Bench run ``stalls`` with 1 to 12 stall cycles.
                    the next period's read of group 0 on port 0.            period's group 255, when the write has left.
   S6     Medium    The driver array cannot tell late beats from those of   ``pat_last`` marks beat 255, and the driver      Every bench run checks ``pat_last``.
                    the next drop, since the strobe is the only framing.    array frames patterns by it.
   C1     High      A stalled pipeline cannot hold SRAM read data, because  Groups issue only against credit from an         Bench run ``stalls``; the workload's figures.
                    an OpenRAM macro latches its address at every edge and  eight-beat queue, and the datapath never
                    its output goes unknown after the next edge.            stalls.
   P1     High      Readback stage flops held FIRM at their pins sit on     The flops are legalized like any other cell,     third-pass-a stopped in detailed placement
                    tap cells (102 of 256), and detailed placement stops    and the floorplan check holds each within 50 um  (DPL-0033); third-pass-b placed legally.
                    (DPL-0033).                                             of its pin.
   P2     High      Repeaters put in front of each slow clock sink after    One clustering level (12 flops in 50 um), so     third-pass-b: 156 repeaters. Open until the own
                    the balance: 601 to 917 of them, up to 0.72 ns each,    that the tree meets slew itself; the repeaters   clock-slew check runs on a routed layout.
                    and 265 pins over 0.5 ns at their inputs.               that remain are still added after the balance.
   P3     High      The row ingress's slot-tag gates have no tree point     Not fixed. Taps for the late port leaves and     Port-register skew at sign-off; open
                    within 700 um early enough, so 254 row-port registers   gates (fourth pass) piled onto the few early     (0.874 ns in third-pass-f); fourth-pass-a
                    land over 0.5 ns from the mean on the second pass's     nets within reach and overflowed global route.   and c and two trials of the fourth pass.
                    placement.                                              The trunk from the pin now reaches the north
                                                                            band, but taps on it were barred after they
                                                                            crowded it; a spur of its own is still needed.
   P4     Medium    The balance rounds report each round before its moves   The state after the last round is measured and   FLW-0975 in the clock-tree log (third-pass-b:
                    and never the result.                                   reported (FLW-0975).                             +0.333 ns for the worst gate).
   P5     Low       Every SRAM clock buffer went above or below the macro,  The buffer goes off the face that holds the      third-pass-b clock-tree stage.
                    62 to 67 um from the clk0 pins on the west face.        pin, 17 um outside the halo.
   P6     Low       The channels are 0.62 um above their 190 um minimum,    Not fixed; the floorplan script stops rather     floorplan.py on each synthesis.
                    so a netlist 0.66% smaller stops the floorplan script.  than place a narrower channel.
   A1     High      After a sharp speed-up a later position falls due       Each net forward edge caps the print time of     Bench run ``speeds``: scenario ``speed_step``,
                    before an earlier one, and the row of the earlier       every position already placed at that of a       edge period 1,500 then 300, nine rows printed.
                    position, still queued, is discarded as stale.          position on the edge, so positions fall due in
                                                                            order.
   A2     High      A table write that completes with apb_pslverr because   The write is carried out after the APB side      Bench run ``resets``: rst_n 4 to 16 clk cycles
                    rst_n fell has already written the macro, and rst_n     completes it without error, by a commit path     into a table write, in half-cycle steps.
                    can cut a write short at its latching edge.             that rst_n does not clear.
   =====  ========  ======================================================  ===============================================  ================================================
