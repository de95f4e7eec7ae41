==================================
Run 06: stopped at the tree stage
==================================

``make signoff`` started on a clean clone of commit 0c89978 at 08:35 UTC
and was stopped in the tree stage's timing repair at 09:00, after its own
report showed the core tree far above the target::

   clock: branch pass, target 414.3 ps, 135 buffers
   clock: core_clk      8675 sinks  mean  421.1  min  382.8  max  451.2

Run 05 had a padding target of 343.7 ps. The new reclustering step moved
two registers that sat over 40 um from their leaf driver. With no nearer
leaf in their gated branch, each got a buffer from the nearest net of that
branch, 85 um away, and that late leaf became the target that every other
leaf was padded up to. The fallback was removed (commit 7580cde). With only
the move to a nearer leaf, the tree stage on run 05's placement moves no
register and gives the target of run 05 again (343.7 ps, trial p9), so the
clock-pin slew miss of run 05 stays open. No later stage of run 06 ran.
