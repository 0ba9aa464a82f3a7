..
   ----------------------------------------------------------------------------
   006-path-budgets.rst
   Placed paths against the timing budgets
   ----------------------------------------------------------------------------

===========================================
006 Placed paths against the timing budgets
===========================================

1 Run
=====

The RTL of commit d6895fc (SKEW_DEPTH 6 by default) was placed with the flow
of commit 3549197 (``make place paths``). The paths are timed at the slow
corner with ideal clocks and placement parasitics, before any timing repair
with wires. The SRAM figures rest on the typical-only SRAM view and are
estimates. The worst path of each budget is listed below, with the arrival
counted from the launching clock edge.

==================================  ==========  ===========  ========  =========================================
Path                                Slack (ps)  Arrival      Budget    Worst path
                                                (ps)         (ps)
==================================  ==========  ===========  ========  =========================================
Conflict loop, scheduler to         -84.3       1,201.0      800       ``u_scheduler.op_bank_q[139]`` to
scheduler                                                              ``u_depend.group_dep_ok[2]``, 57 um
Grant to bank registers (R9),       +168.9      921.8        1,000     ``u_depend.op_use_bank[2]`` to
worst bank (8)                                                         ``gen_bank[8]`` write data, 87 um
Grant to the farthest bank          +218.9      879.1        1,000     ``op_bank_q[139]`` to ``gen_bank[9]``
registers (9), 139 um                                                  write data
Pins to scheduler (R5)              +288.6      811.0        1,141     ``wb_fma1_valid`` to ``accept_q[1]``,
                                                                       341 ps inside the block, 151 um
SRAM read to any port register      +452.4      655.3        --        SRAM 0 to ``gen_skew[2]`` entry 5,
                                                                       141 um
Farthest SRAM to the mask port      +469.3      639.3        --        SRAM 0 to ``gen_skew[8]`` entry 5,
register (R11)                                                         220 um
==================================  ==========  ===========  ========  =========================================

The pin to scheduler arrival includes the 470 ps north input delay, so the
path inside the block takes 341 ps of its 671 ps, and its budget is given as
an arrival of 470 + 671 ps. The distances are from the
start pin to the end pin along x and y.

2 Conflict loop
===============

The loop misses the clock by 84.3 ps (TNS -658.1 ps) and its 800 ps target
by 401 ps. Its worst path runs through 30 gates, from the bank select
register through the grant of ``u_grant`` and the stall terms into the
dependency terms of ``u_depend``, with no net above 16 fF.

.. code-block:: text

      4    9.2  121.8  106.5  106.5 ^ u_scheduler.op_bank_q[139]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     10    8.7   45.2   59.0  217.5 v u_scheduler.u_grant._1432_/Y (AND2x2_ASAP7_75t_L)
      3    2.8   41.6   44.1  532.4 ^ u_scheduler._5629_/Y (AND5x1_ASAP7_75t_SL)
     13   15.1   87.0   53.8  773.6 ^ u_scheduler._5713_/Y (AND2x2_ASAP7_75t_SL)
      3    5.7   73.5   53.4  925.5 ^ u_scheduler.u_depend._4613_/Y (AO21x1_ASAP7_75t_L)
                47.3    0.0 1201.0 v u_scheduler.u_depend.group_dep_ok[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                             -84.3   slack (VIOLATED)

The delay is in the depth of the logic, not in wires, so placement cannot
recover it. The scheduler's RTL is the same as in run 004, which placed at
+36.3 ps, so the loop moves by more than 100 ps between placements of the
same scheduler and has no margin. The layout flow does not yet repair
timing with placement parasitics; that comes with the clock tree stage.
Meeting the 800 ps target needs a shallower grant and stall path in the RTL.

3 Other budgets
===============

The grant reaches every bank register within the 1,000 ps budget, with the
west banks slower than the far east ones because the worst start there is
``u_depend.op_use_bank[2]``. The valid and ready inputs reach the scheduler
with 330 ps of the north budget to spare. The SRAM reads have more than
450 ps of slack with ideal clocks. An SRAM clock about 100 ps early at this
corner and a slow-corner access of 330 ps in place of the typical 218 ps
would together take about 210 ps of that slack.

4 Not checked
=============

Clocks are ideal, so neither the early SRAM branch nor the skew at the bank
registers is in these figures. Hold was not reported by path. The flow's
checks (``make ci-flow``) and the equivalence check passed on this run.
