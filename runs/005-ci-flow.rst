..
   ----------------------------------------------------------------------------
   005-ci-flow.rst
   CI flow checks and their failing inputs
   ----------------------------------------------------------------------------

=====================================
005 CI flow checks and failing inputs
=====================================

1 Run
=====

``make ci-flow RTL_PARAMETERS=SKEW_DEPTH=6`` was run with the flow of commit
491fb13 on the RTL of commit 7dfac54. It synthesizes, places through
detailed placement, runs ``scripts/check_layout.tcl`` on the placed database
with the SDC of each mode, the early sign-off on the placed DEF, and the
floorplan check. It took 4 minutes 57 seconds on 8 threads, of which the
early sign-off took 3 minutes 50 seconds. Every check passed, and the
functional mode reads as follows.

.. code-block:: text

   pass  vrf_lane.func.sdc read without timer warnings (0: )
   pass  check_setup clean but for 8533 open scan inputs (0 other: )
   pass  16 macros found (16)
   pass  check_placement
   pass  check_power_grid on VDD
   pass  check_power_grid on VSS
   pass  94126 supply pins on their nets (0 open: )
   check_layout: all checks passed
   SIGNOFF PARTIAL vrf_lane-base (not signed off): 5 passed
   check_floorplan: all targets met

2 Global placement alone
========================

The flow first stopped after global placement. There the floorplan check
failed, because global placement left one inverter of bank 15's address
(``gen_bank[15].u_bank._158_``) at (188.10, 31.05) um, 1.1 um inside the
keep-out below the mouth of the east channel. The cell lies on the grant to
bank register path of the farthest pair column, whose wires cross the
keep-out's corner. A lower overflow target (0.05) moved a different inverter
of the same bank there, and an empty exclusive region over the keep-out was
ignored by the placer. Detailed placement moves the cell out and costs about
ten seconds, so CI checks the design after detailed placement.

3 Failing inputs
================

Each check was run on a bad input and failed the target, with exit status 2
from make. The inputs and the lines that failed are listed below.

=====================================  ===============================================
Bad input                              Failing lines
=====================================  ===============================================
SDC line naming a missing port         ``FAIL  vrf_lane.func.sdc read without timer
                                       warnings (1: [WARNING STA-0366] port
                                       'op_fma2_a_ready' not found.``
North output delays removed            ``FAIL  check_setup clean but for 8533 open
                                       scan inputs (1176 other: ...)``
Bank 7's SRAM moved into the keep-out  ``FAIL  gen_bank\[7\].u_bank.u_sram at
                                       (190.080, 3.240) in the keep-out``
Bank 9's SRAM moved 0.01 um in x       ``FAIL  gen_bank\[9\].u_bank.u_sram at
                                       (32.680, 59.400) off the macro grid``
Bank 10's SRAM moved 16.2 um east      ``FAIL  ... overlaps gen_bank\[11\].u_bank.u_sram``
                                       and ``FAIL  check_placement (DPL-0033)``
A stray VDD strap on M3                ``FAIL  check_power_grid on VDD (PSM-0069)``
One flop's VDD pin off its net         ``FAIL  94126 supply pins on their nets (1 open:
                                       u_scheduler.u_depend.write_dep_ok\[0\]...)``
=====================================  ===============================================

The floorplan check on the DEF with the moved SRAMs failed as well, on the
keep-out and on the channels of banks 6, 7, 10 and 11.

.. code-block:: text

   FAIL  keep-out free of cells (1 inside: {gen_bank\[7\].u_bank.u_sram})
   check_floorplan: 5 violations

The bad inputs were made by hand in a scratch folder from copies of the
constraints and of the placed database, and they are not kept.

4 Not checked
=============

The 8,533 scan inputs stay open until the chains are stitched, so the
endpoint check counts them apart and fails only on others. Once a chain is
stitched its scan inputs have nets and are checked like any other endpoint.
The early sign-off does not judge scan ports or whether the exceptions match
scan paths while the chains are open.
