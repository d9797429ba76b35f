.. ---------------------------------------------------------------------------
.. index.rst  Table of implementation runs
.. ---------------------------------------------------------------------------

======================
Chudleigh-PAU run table
======================

Every run that decided something is listed in the following table, newest
last. Slack is at the slow corner with 5 % OCV and 30 ps setup uncertainty,
with ideal clocks before the clock tree. Hold is at the fast corner. A dash
means the stage did not produce the figure. Area is the standard-cell area
without the 16 SRAMs (11,235.8 um2).

.. table:: Runs

   ====================  ========  ===========  ======  =======  =========  ========  =====  ==========  ============================
   Run                   Revision  Stage        WNS ps  TNS ps   Hold ps    Overflow  DRC    Area um2    Record
   ====================  ========  ===========  ======  =======  =========  ========  =====  ==========  ============================
   trial-depth4          base      placement    -39.8   -4,382   .          .         .      9,703       trial_synthesis.rst
   trial-depth2          base      synthesis    .       .        .          .         .      8,664       trial_synthesis.rst
   placed-c83a408        base      placement    +127.1  0        -7.2       0         .      9,821       placement.rst
   placed-c83a408        final     placement    +115.2  0        -6.7       0         .      10,520      placement.rst
   cts-40ded8e           base      clock tree   +60.7   0        +14.6      .         .      11,103      clock_tree.rst
   grt-40ded8e           base      global rt.   +0.45   0        +14.9      0         .      11,103      clock_tree.rst
   ====================  ========  ===========  ======  =======  =========  ========  =====  ==========  ============================

Hold before the clock tree is reported for reference only. It is repaired
after the tree is built. Overflow is that of a trial global route on the
placed database. DRC counts come from detailed routing, which these runs did
not reach. The clock-tree and global-route areas are taken after global
route.

The records are listed below.

- ``trial_synthesis.rst``: cell counts by merge depth, and the choice of 2.
- ``placement.rst``: both revisions placed in the derived outline.
- ``bench_yosys_form.rst``: the mutant check's clean run and the winner-queue
  write.
- ``own_checks.rst``: the project's own checks on deliberate faults.
- ``clock_tree.rst``: the base clock tree with early SRAM clocks, and global
  route.

The placed layouts are ``pau_base_placed.png`` and ``pau_final_placed.png``.
