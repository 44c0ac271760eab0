Release 1.3 trials: the loss flag in metal alone
================================================

Release 1.3 adds the loss flag in ``STATUS`` bit 3 and raises the metal
revision to 0x02, in the metal and via layers alone on release 1.2's layout
(Loss flag in the interface specification). These runs took the change
through the metal-only stage on a copy of run ``rel16``'s base, which is a
build of commit ``61db1ca``, and ran sign-off and the project's own checks on
the result. They decided the stage's method. The release run itself is a
separate clean run.

The base
--------

A build of commit ``2d3c8dd`` for continuous integration gave the same final
DEF and netlist of both levels as run ``rel16``, digest for digest. These
digests, with those of both abstracts, stand in
``eco/release-1.2-base.sha256``, which ``make check-base`` compares with a
new build of the base.

Attempts
--------

Each attempt ran ``make eco-top`` with ``eco/status_loss.patch`` (3 to 4
minutes on 6 to 8 threads) on the same base. The stage proved the changed
netlist equal to the new one at every register in each attempt (9,221
endpoints).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Attempt
     - Method
     - Result
   * - 1
     - the changed register's whole new cone mapped onto spare cells
     - 18 gates from 5 clusters and a flop; setup -26.1 ps on the read path
       in the stage's timing; 1,261 neighbour nets moved
   * - 2
     - one pin behind ``centre_read_result[3]`` takes a small function of
       its old net and one or two existing nets, proved by ABC before use;
       the flop stitched into the nearest chain
     - 8 gates and a flop from clusters 46 and 47; setup +5.5 ps. The pin
       chosen fed on revision bit 3's tie cell, whose only load the sweep
       then removed. 41 registers lay beyond 30 um of a complete cluster
       (34.9 um). Sign-off failed ``electrical``: a tapped net's slew reached
       383.7 ps at a spare input against 320 ps (the router's timing read
       382.4 ps). Sign-off's ``equiv``, ``frozen``, ``rtl``, ``lvs`` and
       ``slack`` passed.
   * - 3
     - a pin whose old net reads a revision tie is passed over
     - 6 gates and a flop from clusters 36 and 37, every revision bit kept;
       22 registers beyond 30 um of a complete cluster (36.4 um)
   * - 4
     - among the spares within 30 um of the nearest, the one that leaves
       the fewest registers out of reach
     - clusters 35 and 36, every register within 27.9 um; 236 neighbours
       moved
   * - 5
     - a tapped net whose slew passes 240 ps in the router's timing drives
       the spare gates through a spare buffer at its driver
     - ``u_seq_timing.lost``'s tap (339.0 ps) and ``_16277_`` (262.3 ps)
       buffered from clusters 51 and 46; every register within 28.3 um;
       534 neighbours moved
