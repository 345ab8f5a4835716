Engine equivalence and rtl checks
=================================

Run E9 left two logic checks open. ``equiv`` could not decide 20 of the 36
spare scan flops, and ``rtl`` found 969 of 6,034 registers unmatched or
different, all in the pass-2 lanes behind the ``clk_align`` and ``clk_center``
gates, while the testbench passed on both netlists.

Spare flops
-----------

The spare script clocked each spare flop from the net of its nearest flop,
which was often a gated leaf. A spare flop behind a gate holds whatever it
had while the gate is closed, and the proof had no functional counterpart to
hold it to. A respin flop must also capture in every cycle. The spare flops
now hang on the ungated ``clk`` before the tree, so the tree builder puts them
on ungated leaves, and they stay in their chains. The configuration already
describes the scan that the flow adds (``[[inserted]]``, ``scan_en`` held at 0).
In run E11 ``equiv`` proves every register, the spare flops included.

The rtl check
-------------

The check's help says that it most often fails because the layout is older
than the RTL. E9's synthesized netlist was written at 20:16 on the day of
commit ``b7d6398`` (19:29), which had put the pass-2 lane back to an earlier
version, so the netlist is younger than that commit. We did not recompute the
synthesis stamp's hash against ``b7d6398``'s files, so whether the working tree
held uncommitted lane edits at that time is not known. The two-lane netlist of
run E11, synthesized by the flow from commit ``628cbad``, passes ``rtl`` with
every register matched and proved, so the fault is not reproduced and no
fault of the command has been shown.
