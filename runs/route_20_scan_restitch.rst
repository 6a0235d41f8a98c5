Scan chains restitched by clock leaf
====================================

The layout of route_15 passed sign-off (run signoff_02) with 121,813 cells in
its final netlist, taps and fill not counted, above the 110,000 at which the
sign-off command is said to fit the machine. A count of the hold repair's
cells on that netlist, by the pins that each string of them ends on, showed
where they went (a script over the final netlist, run on the CI rebuild of
commit aa6e165, which reproduces route_15 cell for cell):

.. code-block:: text

   hold cells 11272: 10224 only toward scan inputs, 1048 toward other pins

The chains were stitched by location after the first global placement, before
any clock tree existed. Of the 29,957 hops from one scan flop to the next,
18,040 went from one leaf net of the tree to another. Such a hop is timed at
the fast corner from one leaf to another, with the 5% derate on every branch
that the two leaves do not share and the full 8 ps of hold uncertainty, and
the short QN-to-SI path then fails hold at about half of them. In route_16
and route_20, whose netlists were read string by string, every string of hold
cells toward a scan input sat on a hop between two leaves, none inside one.

The clock-tree stage now restitches the chains once the tree is built
(commit d3d86da): the flops of a domain are gathered leaf by leaf and dealt
back to its chains in runs of their old lengths, each chain is walked by
nearest neighbour inside a leaf, and the next leaf is the nearest one, with
each picosecond by which its shift clock at the fast corner comes later than
the current leaf's, beyond 3 ps, counted as 2 um more. The new order goes to
``cts/scan_chains.txt``.

Trials
------

Each trial was judged at global route first and started from the same
placement. route_16 to route_19 ran from uncommitted versions of
``flow/cts.tcl``; route_20 is commit d3d86da. Cells include taps (the flow's
own count); setup and hold are the flow's report after the ECO, at SS and FF.

========  ==========================================  =====  ========  ==========  ========  =======  ======
Run       Restitch                                    Hops   Scan um   Congested   Cells     Setup    Hold
========  ==========================================  =====  ========  ==========  ========  =======  ======
route_15  none (by location before the tree)          18040  69,076    7           125,460   12.7     8.5
route_16  leaves in the order they first appear       4226   84,570    20          119,034   2.8      7.0
route_17  next leaf by distance and later clock       4226   72,235    28          117,932   (global) (global)
route_18  each leaf whole to its main chain           2538   77,990    15          116,591   18.9     7.8
route_19  leaves dealt in runs of the old lengths     2552   77,872    21          116,526   8.5      7.5
route_20  as route_19, scan_in nets read first        2552   77,872    20          116,238   19.7     8.3
========  ==========================================  =====  ========  ==========  ========  =======  ======

Scan um is the chains' length by cell centres; congested is the number of
congested gcell edges left after the repair at global route, each at most one
track over. route_17 counted 244 of its 4,226 hops onto a leaf clocked more
than 3 ps later, against 2,282 before, but the hops themselves stayed, since
each chain still shared most of its leaves with its neighbours. route_18 gave
every leaf to one chain, which cut the hops to 2,538 but left the chain
lengths between 1,872 and 2,031 flops, against the balance within each domain
that the design review asks for. route_19 kept the lengths and hopped 2,552
times.

route_19 failed the scan shift simulation:

.. code-block:: text

   ERROR: tb/scan_shift_tb.sv:176: scan_shift: chain 2 broken, its output never follows scan_in[2] (expected 1952 flops)
   ERROR: tb/scan_shift_tb.sv:176: scan_shift: chain 7 broken, its output never follows scan_in[7] (expected 1952 flops)
   ERROR: tb/scan_shift_tb.sv:176: scan_shift: chain 9 broken, its output never follows scan_in[9] (expected 1952 flops)
   scan_shift: FAIL, 3 of 16 chains

Each chain took the net from its scan_in at its old first flop's SI pin, and
it took it only when its turn came. Where that flop had been dealt to the
chain before, which was then already connected again, the chain started from
a net inside the other chain. route_20 reads every scan_in net before
connecting any chain. route_18 was built the same way and was never
simulated, so its chains may have had the same fault.

Result
------

route_20 routed with no router violation, and its ECO added 38 cells (1,886
in route_15). On its final netlist:

.. code-block:: text

   hold cells 3887: 2241 only toward scan inputs, 1646 toward other pins
   scan_shift: PASS, 16 chains of 29957 flops flushed
   Clock tree: func     clk_core clk_core sinks  29364  insertion  242.3 ps  skew   57.4 ps  pass
   vt_share: PASS, SLVT 9.4% of 112591 cells, limit 32%

==================================  ============  ============
Figure                              route_15      route_20
==================================  ============  ============
Hold cells                          11,272        3,887
Final cells, taps not counted       121,813       112,591
Standard cell area, taps included   20,005 um2    19,400 um2
ECO cells                           1,886         38
Setup WNS, clk_core (flow, SS)      12.7 ps       19.7 ps
Hold WNS (flow, FF)                 8.5 ps        8.3 ps
clk_core skew, insertion            57.4, 242.3   57.4, 242.3
Chain lengths                       675, 1952-3   675, 1952-3
==================================  ============  ============

The final netlist is still above 110,000 cells by 2,591. Of the hold cells
left, 2,241 sit in 1,433 strings on 1,433 of the 2,552 hops between leaves,
which need the derate on unshared branches and the uncertainty covered
whatever the order. Fewer hops
would need longer leaves or chains that follow the tree rather than the die.

A later trial
-------------

route_21 (from commit 0291193, uncommitted) priced the next leaf by the hold
that a hop needs: the later arrival of the capturing leaf plus the 5% derate
on both branches below the last clock net that the two leaves share, so that
a leaf of the same branch would come first. By that estimate 13,484 of the
18,040 hops of the placement's chains, and still 1,762 of its own 2,552, need
more than 3 ps, since most leaves of one strip share only the upper levels of
the tree. The clock-tree stage ended with 114,648 cells (113,979 in route_20),
the chains grew to 80,730 um, and global route left 52 congested edges, two
tracks over, which stopped the run at its gate before detailed routing. The
trial was dropped; route_20 stands.
