..
   ----------------------------------------------------------------------------
   021-pending-row.rst
   Release run stopped by a stale open item
   ----------------------------------------------------------------------------

============================================
021 Release run stopped by a stale open item
============================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit f27fe3e beside the project's checkout, with build/ linked to an empty
folder, on a machine with no other job. The commit holds the bank clock fix
of commit 309ab83 (run 020, section 3). The layout, the ECOs and every own
script gave the same figures as the rebuilt base of run 020, and every own
script and the proofs passed.

2 Result
========

The sign-off run of the base passed every check but one, and failed the
clock check on the open item that ``signoff/pending`` still listed.

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 4478 s
         fail pending/port_skew/func/SS/core_clk: nothing fails under the
         pending row vrf_lane*:clocks:port_skew/func/SS/core_clk: remove the row
   SIGNOFF FAIL vrf_lane-base (not signed off): 27 passed; failed: clocks;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

The port register skew itself was 51.8 ps against the bar of 58.8 ps, with
+89.0 ps of setup at SS and +14.3 ps of hold at FF. The runs of ECO A and
stepping B had passed every check that had ended (24 of each, all but
``clocks``, ``constrained``, ``sdc`` and ``goals``) when the run was
stopped, 106 minutes after its start. They would have failed on the same
row, and a release needs one ``make signoff`` with no failure.

3 Fix
=====

The row was removed (commit 68928d7), and the release run was made again
from a clean clone of that commit (run 022). An open item must be taken out
of ``signoff/pending`` in the commit that is expected to close it, since the
sign-off command fails a row that no longer matches a failure.
