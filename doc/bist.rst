=============================
Dill-CFAR memory BIST results
=============================

Dill-CFAR tests its 18 SRAMs with March C-, run from the TAP. Each partition
has one engine for its four line-buffer SRAMs, and the top has one for the
two detection queue banks. The five engines start together and run the same
sequence on the SRAMs' BIST pins, so the whole test takes as long as one
SRAM's. Every SRAM has a fail bit of its own, and the TAP returns the 18 bits
as MBIST_MAP. The sequence, the datapath drain around it and the reset after it
are specified in the Dill-CFAR design specification, TAP and BIST, and the
registers in the Dill-CFAR interface specification, TAP.


Algorithm
=========

March C- writes and reads every word of an SRAM with all-zero and all-one
words in six elements. An element visits every address in its order and makes
its operations at each address before moving on.

.. list-table:: March C- on a 256-word SRAM
   :header-rows: 1
   :widths: 12 22 36 30

   * - Element
     - Order
     - Operations at each address
     - Core cycles
   * - 0
     - ascending
     - write 0
     - 256
   * - 1
     - ascending
     - read 0, write 1
     - 512
   * - 2
     - ascending
     - read 1, write 0
     - 512
   * - 3
     - descending
     - read 0, write 1
     - 512
   * - 4
     - descending
     - read 1, write 0
     - 512
   * - 5
     - ascending
     - read 0
     - 256

It finds stuck-at and transition faults, coupling faults between any two
words, and address decoder faults.

Each operation takes one cycle, so an SRAM takes 10 x 256 = 2,560 core cycles,
or 14.63 us at 175 MHz. A read is checked against the expected word in
the register beside the SRAM pins. In a partition the engine compares the four
SRAMs' read data three cycles after the read, and a mismatch sets that SRAM's
bit of ``bist_fail``. In the queue each bank compares its own read register
with a copy of the expected bit two cycles after the read and sets its fail
bit a cycle later.


Cycles
======

The cycle counts follow from the RTL of the engines and the controller.

* A partition's engine starts on the first edge at which it sees ``bist_run``
  high, makes its 2,560 operations, and raises ``bist_done`` three cycles
  after the last, when the last read has been compared. ``bist_done`` rises
  on the 2,564th rising edge of ``clk`` after ``bist_run`` rises, so the
  2,565th edge is the first that samples it high.
* The queue's engine starts the same way and waits four cycles after its last
  operation for the last compare to reach the fail bits: 2,565 cycles.
* The controller sees every engine done on the next edge and returns the map
  to the TAP: 2,566 core cycles, or 14.66 us, from ``bist_run`` for all 18
  SRAMs.

Around the March, the TAP sets the request on the falling edge of
``tap_tck`` in Update-DR of MBIST_CTRL, or later if it still sees the last
BIST's done (see the Dill-CFAR interface specification, TAP). The request
crosses into the core through a two-flop synchronizer, so the BIST starts and
runs with ``tap_tck`` stopped in Run-Test/Idle. The controller then holds
``mag_tready`` low and waits until the whole datapath has been idle for eight
cycles, which takes nine cycles when it is already empty and otherwise as
long as the lines in flight take to drain. ``bist_mode`` follows, and
``bist_run`` one cycle later. After the March, the datapath reset and the
recovery of the partitions take 17 more cycles before the controller releases
its hold on ``mag_tready``. With an empty datapath ``mag_tready`` is low for
2,595 core cycles. The TAP synchronizes the core's done into ``tap_tck``, waits
three more ``tap_tck`` cycles to be sure that no core reset has dropped it,
and then sets done in MBIST_STAT on a falling edge of ``tap_tck``, so
``tap_tck`` must run for done to be set. With an empty datapath the core's
done rises 2,580 core cycles after the falling edge of ``tap_tck`` in Update-DR
of MBIST_CTRL, and a Capture-DR of MBIST_STAT shows done on the fifth rising
edge of ``tap_tck`` after the first one that samples the core's done. Done is
therefore shown within 2,580 core cycles plus 6 ``tap_tck`` cycles of that
falling edge, 14.98 us with a 5.714 ns core clock and a 40 ns ``tap_tck``
(14.94 us measured by the directed TAP bench, R125).

The table below is measured in the bench's ``bist`` run with
``scripts/bist_probe.sv`` bound into the controller and the TAP
(``make bist-timing``). The run makes four BISTs. The first three are started
in mid-frame, the third with ``det_tready`` held low, so their drain includes
the lines in flight, and the fourth finds the datapath empty. The table names
its run, commit and core clock. The engines' cycle counts do not depend on
the core clock, but the steps that cross to or from ``tap_tck`` do.

.. include:: results/bist_timing.rst


Running BIST from the TAP
=========================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and every
register shifts its least significant bit first. An instruction is loaded
from Run-Test/Idle with TMS 1, 1, 0, 0 into Shift-IR, four shifts with TMS
high on the last, then TMS 1, 0 through Update-IR back to Run-Test/Idle. A
data register is scanned with TMS 1, 0, 0 into Shift-DR, its length in shifts
with TMS high on the last, then TMS 1, 0. Capture-IR loads 4'b0001.

.. list-table:: TAP sequence of a BIST
   :header-rows: 1
   :widths: 18 16 8 18 40

   * - Step
     - Instruction
     - DR bits
     - TDI
     - TDO and action
   * - reset
     -
     -
     -
     - ``tap_trst_n`` low for at least four ``tap_tck`` cycles, or five
       cycles with TMS high, then TMS low into Run-Test/Idle. Either way
       Test-Logic-Reset clears the request, done and the map. The
       instruction is IDCODE (32'h1CFA_0001).
   * - request
     - MBIST_CTRL, 4'b1000
     - 1
     - 1
     - The capture shows busy. On the falling edge of ``tap_tck`` in
       Update-DR the TAP sets the request unless one is already pending, and
       clears done and the map.
   * - poll
     - MBIST_STAT, 4'b1001
     - 3
     - 0, 0, 0
     - {fail, done, busy}, busy shifted out first. Repeat the DR scan until
       busy is 0 and done is 1. A pass reads 0, 1, 0 on TDO (busy, done,
       fail).
   * - map
     - MBIST_MAP, 4'b1010
     - 18
     - 18 zeros
     - Bit 0 first. Bit i is 1 when SRAM i failed. The map is valid while
       done is set.

A longer DR scan of MBIST_STAT or MBIST_MAP returns the captured bits and
then the TDI bits shifted in, as in any shift register. fail in MBIST_STAT is
the OR of the map, so a 1 there always comes with at least one map bit.

Keep ``det_tready`` high while the BIST waits for the datapath to drain,
because records still in the queue must leave first. A frame in progress is
closed with an end record carrying flag 44, and after the BIST the block
discards beats until the next ``mag_tuser``. A core reset during the BIST, or
within three ``tap_tck`` cycles of the TAP seeing done, makes the core run the
BIST again after its reset, and the poll simply takes longer. A TAP reset
withdraws the request and drops the result. The TAP is held in reset in scan
mode, so the map must be read before a scan test.


Reading a failing map
=====================

Bit 4p + s is line-buffer SRAM s of partition p, and bits 16 and 17 are the
queue banks. The instance and die position of each SRAM are in the Dill-CFAR
interface specification, TAP, table SRAMs of MBIST_MAP.

* One bit set points to that SRAM, or to the read register and compare beside
  its pins.
* All four bits of one partition set together point to that partition's
  engine, the test-port nets it drives to all four SRAMs, or the partition's
  ``bist_mode`` and ``bist_run``, rather than to four failing memories.
* Bits 16 and 17 set together point to the queue's engine in the same way.
* All 18 bits set point to what every engine shares: the controller's
  ``bist_mode`` and ``bist_run`` or the core clock.


Result on the final netlists
============================

Sign-off's gatesim check runs the bench on each level's routed netlist, from
three random start states and from all ones. Its item ``final/test=bist`` is
the bench's ``bist`` run, which starts BIST from the TAP in mid-frame, polls
MBIST_STAT and checks the result, then starts a second BIST while the source
keeps streaming. The table lists each run's log.

.. include:: results/bist_gatesim.rst


Planted faults
==============

The SRAM models in the bench are fault-free, so a passing ``bist`` run shows
only that no SRAM is reported falsely. The planted-fault runs
(``make bist-faults``, ``tests/bist_faults/runs.txt``) bind a fault module
into the kit's memory model from the bench, without changing the model or the
design, and plant a fault in the SRAMs that a run names: a bit stuck at one
address, an address-decoder fault (a write to one address also writes
another), or a coupling fault that only the descending element down(r0,w1)
finds (a rising bit in a higher word sets the same bit of a lower one). Each
of the 18 SRAMs fails once, six with each kind, two runs plant faults in two
SRAMs, and one sweeps a core reset through every cycle around the end of a
BIST. Each run runs BIST twice through the TAP and checks MBIST_STAT, the
ring status and that MBIST_MAP names exactly the planted SRAMs. Sign-off's
bench may not reach inside the design, so these runs stand beside it, and
sign-off's fault check confirms that they catch a March engine that skips its
reads or its descending elements and a TAP that keeps an unconfirmed map. A
few of the runs also run on the routed netlists (``make
bist-faults-netlist``).

Each run that must pass ends with one line that the generator of the table
below reads, in the form

::

    FAULT RUN <kind> sram=<i> map=<map> expect=<map> PASS|FAIL

where ``<i>`` is the first planted SRAM's bit (-1 for a run with no fault),
the first ``<map>`` is MBIST_MAP as read and the second the map that the run
expects, each as 18 binary digits with bit 17 first. No other line format is
read, and a ``FAULT RUN`` line in any other form stops the generator.

.. include:: results/bist_faults.rst
