R10, R13 and R14: the top's clock tree and its first sign-off
=============================================================

The first routed top (R10) clocked the 37 magnitude port registers from an early branch at the
clock pin, as the second review's case on the magnitude port suggested. The flow's figures and
the own flat timing check both showed the cost:

::

    detailed_route func_slow hierarchy_skew_ns 0.862
    func_slow port_register_offset_ns -0.343 0.018 (96 registers)

Across the hierarchy the spread ran from the magnitude registers (0.98 to 1.04 ns) to the
registers inside ``u_part3`` (1.82 to 1.96 ns), against the specification's 0.8 ns. Port
budgets count from the mean clock arrival of the registers, so the early branch gained nothing
at the port, and it put the magnitude registers 0.34 ns from the mean.

In R13 the magnitude registers are ordinary sinks, the branch buffers are fixed in place
before setup repair (repair had moved one 570 um), and each partition gate's lockup-latch tree
starts at a buffer of its own, which brought the four partition clock pins within 0.01 ns of
each other.

================================ ========== ==========
figure (slow corner)             R10        R13
================================ ========== ==========
skew across the hierarchy (ns)   0.862      0.576
skew among top registers (ns)    0.382      0.377
port-register offset, func (ns)  -0.343     -0.024
partition clk pins (ns)          0.76-0.85  0.75-0.76
setup WNS func (ns)              +0.090     +0.073
hold WNS, both corners (ns)      +0.084     +0.071
hold cells                       0.73%      0.83%
================================ ========== ==========

The whole sign-off of the R10 layout (R14, run on a copy of the build) passed 28 checks,
among them slack in all four modes, clocks, ir, drc, lvs, levels and the frame_cycles goal.
Gate-level simulation failed from its second random start in every run:

::

    fail synth/test=workload: fails from seed2: %Error: cfar_line_buffer.sv:397: Assertion
    failed in dill_cfar_tb.dut.u_u_part0.u_line_buffer: cfar_line_buffer: word store overflow

The partitions are simulated as RTL there, and their second reset synchronizer gets no reset
edge in a two-state simulator when the top's synchronizer starts at 0, so the assertion judged
random registers at the first clock edge. The partition's assertions are now armed once the
reset has been sampled low (commit 8094e0d); the logic is unchanged.
