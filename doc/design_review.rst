Erinite-MRC design review
=========================

The table lists each fault that the design reviews showed with a concrete
case, the fix as it is built and the test or run that covers it. Rows R1 to
R13 come from the review of the first plan, rows S1 to S6 from the
review of the plan with those fixes, rows T1 and T2 from the review of
the constraints and hand-off views of release 1.0, and rows U1 to U9 from the
review of the release 1.3 change (the interface rule for ``SCAN_PITCH`` and
the plan of the metal-only ECO), read against the requirements by a reviewer
who had no part in the change. A row is fixed when its fix is in the
RTL, the constraints or the flow, and open otherwise, with the reason. The
fixes are described in *Erinite-MRC specification*.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 16 12

   * - Row
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Status
   * - R1
     - Pixels n - 3 to n have contexts 5, 9, 17, 5. The RAM write of n - 3
       lands on the edge that reads n, the bypasses compare only with
       n - 2 and n - 1, and pixel n is coded with stale statistics.
     - serious
     - The statistics RAM is written from U's output register, and bypasses
       cover pixels n - 1 to n - 3 with context compares made in C. The RAM
       model returns the old word on a same-address collision.
     - patterns, lane unit bench (``tb/unit/lane_tb.sv``)
     - fixed
   * - R2
     - Tile A ends in context 0 and tile B starts in context 0 in the next
       cycle. The bypass keys on context alone, so B's first pixel takes A's
       final statistics.
     - serious
     - The next tile is taken once the request for word 31 is granted. One
       seen bit per RAM word is cleared when stage C first holds the new
       tile's parity, and the parity is part of every bypass compare and
       of every seen-bit write.
     - workload, lane unit bench
     - fixed
   * - R3
     - A noise tile at 8 bits per pixel with two chunk entries. Seven pixels
       at ``LIMIT`` = 32 need 224 bits of credit, so F stops four pixels
       after every chunk until the merger takes it.
     - serious
     - Four chunk entries (see S3).
     - noise, workload
     - fixed
   * - R4
     - The eight tiles of a group fill on one beat and one header leaves per
       cycle, so the last of them leaves about 13 cycles after its last
       pixel.
     - minor
     - None in the design. The 10-cycle limit is defined without
       contention (no other tile pending, a lane free, the east port idle).
     - latency
     - fixed
   * - R5
     - At 6 lanes a lane codes 11 of 61 tiles per round, 1.997 us of
       2.048 us, which leaves about 7 cycles per tile for all overhead.
     - minor
     - LANES is set to 7 and never below.
     - run synth_01
     - fixed
   * - R6
     - In capture both fast clocks run, so the FIFO pointers and data words
       are still crossings. A full false path or clock group removes their
       bound, and the reset crossings had none.
     - serious
     - The FIFO's write pointer and data words, both reset pins,
       ``test_capture_sel`` and ``scan_in`` outside shift each have a
       maximum delay that ignores clock latency, with hold cut and a
       written reason, in every mode in which they cross.
     - ``make early`` in all three modes
     - fixed
   * - R7
     - ``code_ready`` stays low while the lanes hold one round, then the
       east port is slow. One entry per round joins a 16-entry queue of
       full tiles, and the 17th is lost with its slot, which is not
       released again.
     - serious
     - A 128-bit pending vector with a round-robin pick.
     - stall, tile unit bench (``tb/unit/ingress_tiles_tb.sv``)
     - fixed
   * - R8
     - Beamlet 0 drops a tile and stays on slot A while beamlet 1 moves to
       slot B. Two rounds later they fill different halves on one beat, one
       old tile is coded twice and one slot is not released.
     - serious
     - The ping/pong bit belongs to the group and toggles at every tile
       start, dropped or not (a frame start in mid-tile keeps it).
     - drop, tile unit bench
     - fixed
   * - R9
     - Both FIFO pointers are at 5 (Gray 0111) when ``rst_in_n`` falls. The
       write pointer jumps to 0000, the core's synchronizer can see 13
       entries or 1, and stale beats are popped. A reset of one domain that
       reaches the pointer flops inside the spread of the write enable's
       arrival steps some pointer bits and not others, and the Gray pointer
       later moves by several bits at once.
     - serious
     - Pointers are cleared only while both domains are in reset. A reset
       of one side stops writes and sets the read pointer to the
       synchronized write pointer. The resets reach the pointers and FIFO
       words only through flops of their clock (the write side's capture
       flop and registered copies of the resets), so every pointer flop
       sees a reset on the same edge.
     - reset_in, reset_core, ``make check-reset-reach`` and its test on the
       FIFO of release 1.3
     - fixed
   * - R10
     - A frame-start beat arrives in the two cycles in which the synchronizer
       still holds the ingress in reset. It is lost, and the new frame's
       pixels complete the old frame's partial tiles.
     - serious
     - After either reset, pixel beats are discarded until a frame-start
       beat, configuration beats pass, and the two-cycle release is
       specified.
     - reset_in, reset_core, each with ``CODER_LIMITS`` as the first beat
       taken after the reset
     - fixed
   * - R11
     - clk_core in func and capture adds up to 380 to 420 ps at the slow
       corner (trunk 45, controller 80 to 100, tree 255 to 275, then the 5%
       derate), and the clk_in domain in shift to about 400 ps because
       clk_scan crosses 216 um to the west controller.
     - serious
     - An insertion budget per domain and mode, LVT and SLVT clock buffers,
       the clk_core controller at the die centre and trees built from the
       pins. clk_scan stays beside clk_core, because shift met its budget.
     - the project's clock check on the routed layout with extracted wires
       (``make check-clock-tree``, run signoff_07): insertion at SS 235.7 ps
       for clk_core in func and capture, 233.3 ps in shift, 141.8 ps for
       clk_in in func and capture and 223.0 ps in shift, against 380 ps
     - fixed
   * - R12
     - The read crossbar, 32 x 12 x 64 AND terms with two register stages,
       needs about 16,000 cells and 2,800 flops, not 9,000 cells, which
       raises 12 lanes to about 90,000 cells.
     - minor
     - The first synthesis gave 182,865 cells at 12 lanes, LANES was set to
       7, and the statistics RAM rows allow an odd count.
     - run synth_01
     - fixed
   * - R13
     - clk_in holds about 760 flops and clk_core about 22,600, so one clk_in
       chain cannot match the length of fifteen clk_core chains.
     - minor
     - Chains are balanced within each domain.
     - scan shift simulation
     - fixed
   * - S1
     - The east port stalls while lane 0 holds the unsent header of tile A.
       Lane 0 fetches word 31 of A and counts as free, so tile B is
       dispatched to it and overwrites A's header.
     - serious
     - A lane is free only when its request for word 31 has been granted
       and its tile's header has entered the output buffer.
     - stall, random_ready, drop (its saturate case)
     - fixed
   * - S2
     - Slot 6 is released when its lane reads word 31, while chunks of the
       tile are still in the lane. The next tile of beamlet 3 refills slot 6
       and sends chunks with tag 6 that the receiver cannot tell from the
       old ones.
     - serious
     - A slot is released when its tile's last chunk enters the output
       buffer.
     - stall, random_ready
     - fixed
   * - S3
     - At a tile boundary the last pixel flushes a partial chunk that holds
       only a few bits but takes a whole entry. The bit credit did not count
       it, so the next tile's pixels can overrun the chunk entries.
     - serious
     - Four chunk entries. F issues only while the entries in use, a chunk
       entering, one entry for a tile end in flight and the one or two
       chunks that the unpacked pixels can complete add up to four or less.
     - noise, lane unit bench
     - fixed
   * - S4
     - The at-speed pulses start as soon as the synchronized ``scan_en``
       falls, before ``scan_en`` has reached every scan flop. A
       ``test_capture_sel`` that changes together with ``scan_en`` can also
       make both controllers pulse.
     - serious
     - Each controller waits 16 of its own cycles, at least one clk_scan
       period, before it reads ``test_capture_sel`` and pulses, and the test
       controller keeps both pins stable until the pulses end.
     - controller simulation (``make controller-sim``)
     - fixed
   * - S5
     - A configuration beat that changes ``ORIGIN[3]`` or ``LIMIT`` arrives
       while beamlet 3's tile is pending. The header and the code of that
       tile take the new values.
     - serious
     - Each slot keeps a 68-bit record (x, y, drop count, sequence,
       ``LIMIT``, ``RESET``) from its tile's first beat, written through a
       clock gate per slot. A record per group would be overwritten while
       an older tile of one beamlet still waits.
     - config_midstream (with its coder_limits case), random_ready, tile unit
       bench
     - fixed
   * - S6
     - With a write register one edge after U's output register, the read
       of pixel n is taken on the edge that writes pixel n - 4. With
       contexts repeating at distance 4, the bypasses of n - 1 to n - 3
       miss it and pixel n takes stale statistics.
     - serious
     - The RAM is written from U's output register, so a read misses only
       pixels n - 1 to n - 3, and the bypasses cover those three.
     - patterns, with contexts repeating at distances 1 to 5, lane unit
       bench
     - fixed, but relies on the RAM keeping the unwritten half of a word
       at a same-edge read and write (*Erinite-MRC specification*, section
       *Statistics loop*)
   * - T1
     - A ``scan_en`` tree of 6 ns, after a buffer level lost in an ECO or
       30,000 pins left on one driver, passes every mode of the sign-off of
       release 1.0, because every mode holds ``scan_en`` by case analysis.
       No run times the enables of the two clk_scan gates, and no run
       measures how far a falling ``scan_en`` is from the first capture
       pulse.
     - serious
     - Shift times ``scan_en`` on clk_scan at half the shift period, to
       the 29,957 SE pins, the 183 functional gate test enables and both
       clk_scan gate enables with their gating checks. The feed-through to
       ``scan_out`` takes a multicycle after the tester's strobe order, and
       the synchronizer inputs keep a crossing bound. Func and capture
       still hold ``scan_en`` at 0, and every mode holds ``test_mode``,
       which is static, with that reason in each mode file.
     - ``make scan-en-timing`` and ``make scan-en-timing-test`` (a late
       input delay, ``scan_en`` held again and a weakened tree driver all
       fail), ``make scan-shift-test``, ``make controller-sim-test``, runs
       route_29, route_30 and signoff_06
     - fixed
   * - T2
     - The hand-off views hold one SDC per mode and corner, six files. A
       file read at the other corner moves the code budgets by 2 ps, and
       the shift file of the fast corner took a RAM clock pin as its
       reference.
     - minor
     - Each mode has one hand-off file for both corners, with the
       standard-cell flop nearest the mean at both corners as reference.
       That flop's early and late arrivals and its common clock path with
       each port register differ from those of the working reference, so
       without more, ``scan_out`` read up to 7.9 ps more slack than at
       sign-off. Every budget that counts from the reference now carries a
       guard band, the largest excess of its port group over both corners
       rounded up to 0.1 ps (7.9 ps on the ``scan_out`` setup budget and
       8.0 ps on its hold budget in shift, none elsewhere), written with its
       reason above the budget. No endpoint then reads more slack than with
       the working constraints, and every endpoint meets. The six files per
       mode and corner stay as an extra view.
     - ``make handoff-sdc-check`` (three files, 112 items pass),
       ``make handoff-sdc-test`` (a band removed or raised too far fails),
       runs handoff_sdc_01 and release_102
     - fixed
   * - U1
     - The ECO stage reads the changed registers from the equivalence
       diagnosis, but release 1.1's form of that job (the changed RTL's
       reference against the frozen netlist, registers free) ended without
       an answer and named no register, in seven runs of 230 to 514 s. The
       new pending registers had no partner, and a difference needs a
       configuration beat through the ingress FIFO before a frame start.
     - serious
     - The diagnosis compares the changed and the frozen synthesized
       netlists with registers paired by name, after adding each new
       register to the frozen copy as a flop that holds 0. It names the
       eight bits of the pitch in force in 7 s. The proof of the ECO netlist
       names the spare flops after their registers (``register_names.txt``
       of the ECO stage), and passes in 30 s.
     - ``make eco-changed``, ``make equivalence`` on the ECO layout, the
       copy with two data nets swapped in ``make equivalence-test``
     - fixed
   * - U2
     - Run scan_pitch writes only pitches 0 to 3, so a pitch bit 2 to 7
       that cannot load a 1, or data bits swapped among them, passes the
       testbench on the RTL and on the netlists.
     - serious
     - Frames of one group alone at pitches 5, 17, 8, 33, 65, 129 and 0.
       40 of the 46 single-bit faults of the 16 pitch flops (each bit
       stuck at 0 or 1, adjacent data bits swapped) fail the run. Swaps of
       bits 4 and 5, 5 and 6, and 6 and 7 do not, because they need 17 to 65
       tiles of one group in a frame, about 27,000 more beats than the
       bench's time allows. The equivalence proofs cover them.
     - scan_pitch, ``make eco-bench-frozen-rtl``, the proofs of U1
     - fixed, three swaps covered by the proofs only
   * - U3
     - After ``rst_core_n`` alone the pixel bus takes beats again from edge
       R1 + 2 of ``clk_in``, not of ``clk_core``. A write sampled between the
       two was called taken by the first interface text and is lost.
     - serious
     - The interface counts the first beat after either reset from edge
       R1 + 2 of ``clk_in``, and a write sampled before it is lost.
     - scan_pitch (writes at R1, R1 + 1 and R1 + 2 after each reset)
     - fixed
   * - U4
     - The first interface text said that a write still in the ingress FIFO
       when ``rst_in_n`` falls is discarded, with no window that a
       testbench can check.
     - serious
     - The interface gives the window: a write sampled 2 ``clk_in`` plus 4
       ``clk_core`` cycles or more before the fall is kept, one sampled at
       the last ``clk_in`` edge before it or later is discarded, and one in
       between may be either.
     - scan_pitch (kept 9.5 ns before the fall), reset_in (discarded at the
       last edge)
     - fixed, the window's inner edges are not tested
   * - U5
     - The first text said that a frame start takes the last write ahead of
       it, and that its pitch holds up to the next frame start. Neither holds
       across ``rst_core_n``, which clears both registers.
     - minor
     - The rule names the last write taken since the last ``rst_core_n``
       reset, else 0, and ends the pitch at the next frame start or
       ``rst_core_n`` reset. Both resets together are a case of the table.
     - scan_pitch (frames 9, 10 and 17)
     - fixed
   * - U6
     - The eight pending flops are spare flops off the scan chains, so the
       loss of scan coverage must be stated, and in a capture with a
       frame-start beat the pitch registers take an unscanned value.
     - minor
     - The loss is stated in the specification (section *Spare cells*) and
       in the integration notes: 8 of the 30,001 functional flops, so scan
       reaches 99.85% of them against 99.88% in release 1.2.
     - scan shift simulation through every chain of the ECO netlist
     - fixed
   * - U7
     - The plan put the longest new path at 60 um of wire. It runs about
       90 um, and may start at the core reset tree. The decode's two
       NAND2x1 each drive eight OAI22x1 inputs spread over 30 um.
     - serious
     - The first ECO layouts (runs eco_13_03 and eco_13_04) met timing but
       gave 0.37 ns of slew at SS on the OAI22x1 inputs and 25.6 fF on the
       hold enable's AOI21. The two decode nets and the write and hold
       enables now reach the eight bits through four spare BUFx4f, each the
       free one nearest its loads. Run eco_13_05 has +93 ps of setup at SS
       and +34 ps of hold at FF on the new paths, with no slew or
       capacitance over its limit, by the flow's timer.
     - runs eco_13_03 to eco_13_05, sign-off of the ECO layout
     - fixed
   * - U8
     - The old next-state gates of the eight pitch bits are left driving
       nothing, as a metal-only ECO must leave them.
     - minor
     - Left in place on purpose. Sign-off's structure check and LVS accept
       them.
     - sign-off of the ECO layout (structure, LVS)
     - fixed
   * - U9
     - The plan counted nine cluster uses and 27 tie nets, though the
       decode shares its cluster with bit 1, and the interface cited a
       release-note section that did not exist yet.
     - minor
     - The specification counts eight clusters, 24 tie nets at most and 91
       changed nets. The release notes have a section *Release 1.3*.
     - documents
     - fixed
