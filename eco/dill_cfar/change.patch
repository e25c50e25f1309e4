diff --git a/doc/integration.rst b/doc/integration.rst
index ea4c85f..1184584 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -336,6 +336,49 @@ wires them and the output in metal. The other cells of the cluster stay tied.
 A spare flop must also be joined to its clock and reset nets, which adds one
 sink to a tree that was balanced without it.
 
+Release 1.1 uses seven spares of the top for status bit 23, all in the row of
+clusters along the spine at y = 1118.88 um. The three flops are on scan
+chains 5, 4 and 3, so the top's chains hold 190 or 191 flops and the full
+chains 2,450 to 2,455 cells. The other 73 spares of the top and all of the
+partitions' are still free.
+
+.. list-table:: Spares used by release 1.1
+   :header-rows: 1
+   :widths: 20 18 12 50
+
+   * - Instance
+     - Cell
+     - x (um)
+     - Function
+   * - ``spare_7_flop``
+     - sg13g2_sdfrbp_1
+     - 1546.08
+     - sticky flag of a full queue, core clock and core reset
+   * - ``spare_7_mux2``
+     - sg13g2_mux2_2
+     - 1540.80
+     - sets the flag while ``u_det_queue.full_q`` is high
+   * - ``spare_6_flop``
+     - sg13g2_sdfrbp_1
+     - 1344.48
+     - bit 23 of the held status word, core clock, no reset
+   * - ``spare_6_mux2``
+     - sg13g2_mux2_2
+     - 1339.20
+     - loads it with the other held bits
+   * - ``spare_5_flop``
+     - sg13g2_sdfrbp_1
+     - 1142.88
+     - bit 23 of the ring's copy, ring clock and ring reset
+   * - ``spare_5_mux2``
+     - sg13g2_mux2_2
+     - 1137.60
+     - loads it with the other copied bits
+   * - ``spare_4_mux2``
+     - sg13g2_mux2_2
+     - 935.52
+     - loads bit 23 of the ring register on ``ring_update``
+
 .. figure:: images/cfar_partition_layout.png
    :width: 100%
 
diff --git a/doc/interface.rst b/doc/interface.rst
index f035f47..7a1d39a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -536,14 +536,32 @@ and the shadow to the defaults below, whose word is 37'h0_C606_0A132.
      - sticky flag 45 (beats discarded), as above
    * - 22:7
      - frames closed since the core's reset, wrapping at 16 bits
-   * - 39:23
+   * - 23
+     - the detection queue has held 512 records in some cycle since the
+       core's reset
+   * - 39:24
      - zero
 
-Bits 0 and 1 are cleared when a BIST starts and by a core reset, but not by
-the datapath reset at the end of a BIST. The rules for the host (spacing of
-updates, the first edges after a ring reset) and the age of the captured
-status are in the Dill-CFAR design specification, Register ring and
-crossings and Resets.
+Every bit is cleared by a core reset, and none by the datapath reset at the
+end of a BIST. Bits 0 and 1 are also cleared when a BIST starts, and the other
+bits keep their values through a BIST. The March test itself never sets bit
+23, because it writes the queue's SRAMs through their BIST pins and not
+through the queue.
+
+Bit 23 looks at the queue's SRAMs alone, in which hit and end records count
+and frame tokens do not. The prefetch
+buffer and the output stage hold up to six more records (see Where requests
+meet), so with ``det_tready`` held low from an empty block the bit sets with
+the 518th record in the block and not before. Whatever ``det_tready`` does,
+518 records held between the collector and the port always set it, and 511 or
+fewer never do. The bit sets one core cycle after the queue first holds 512
+records and travels in the same held word as bits 0 to 22, so a word read
+through the ring is never torn and its bit 23 is exactly as old as the rest.
+An update more than 32 ``ring_clk`` cycles after that cycle reads bit 23 set.
+
+The rules for the host (spacing of updates, the first edges after a ring
+reset) and the age of the captured status are in the Dill-CFAR design
+specification, Register ring and crossings and Resets.
 
 
 TAP
@@ -731,8 +749,7 @@ Where requests meet
        ``det_tvalid`` low. Beyond the SRAMs, up to four records are between a
        read and the prefetch buffer's output, and the skid and output
        registers hold two more, so the queue and the output stage together
-       hold 518 records. The bench verifies order and the absence of loss,
-       not this capacity.
+       hold 518 records. Status bit 23 shows that the SRAMs have held 512.
    * - Detection queue written and read in one cycle, same bank
      - The read goes first. The write waits one cycle in the collector's
        output register and is written in the next cycle, when the two
@@ -779,6 +796,18 @@ Where requests meet
    * - Core reset during a status handshake
      - The ring keeps the last status word that completed, not a torn one.
        After the reset the core starts a new handshake with its reset status.
+       This holds while ``ring_clk`` runs. With ``ring_clk`` stopped across
+       the reset, the host must reset the ring after restarting it (see the
+       Dill-CFAR design specification, Register ring and crossings).
+   * - Ring reset during a status handshake
+     - The held word and the ring register clear. The first handshake after
+       the release brings a whole word again, old or new but never torn,
+       with bit 23 as the core had it. An update before that handshake
+       completes reads 0 (see the Dill-CFAR design specification, Resets).
+   * - Queue full while a BIST drains
+     - A BIST waits while ``det_tready`` is low, and records that reach the
+       queue meanwhile, the end record with flag 44 among them, can fill it
+       and set status bit 23. The BIST then neither sets nor clears the bit.
    * - Core reset during an update's staging
      - The staged word is lost, but the core's request after the reset
        fetches the shadow, which already holds the new word.
diff --git a/doc/spec.rst b/doc/spec.rst
index 081cfc7..94f3846 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -107,7 +107,9 @@ records leave the prefetch buffer, so that buffer never overflows. A record
 leaves it whenever the one-record skid register beside the output registers
 is empty, so ``det_tready`` reaches only the output registers and neither the
 credits nor an SRAM pin. A full queue stops the collector. Records are not
-dropped, so backpressure from ``det_tready`` reaches ``mag_tready``.
+dropped, so backpressure from ``det_tready`` reaches ``mag_tready``. The core
+keeps a sticky flag of the queue having held 512 records, which the host reads
+as bit 23 of the status word.
 
 
 Function
@@ -398,13 +400,24 @@ Three crossings join the ring and the core:
   alone produces no answer.
 * Status. The core sends its status word by a four-phase request and
   acknowledge into a held status word in the ring domain, and starts a new
-  handshake whenever the last one has completed. The held word is not torn
-  and is at most 32 ``ring_clk`` cycles old when an update captures it.
+  handshake whenever the last one has completed. All 24 bits of the word,
+  the queue's flag included, cross together. The held word is not torn
+  and is at most 32 ``ring_clk`` cycles old when an update captures it,
+  except in the first 32 ``ring_clk`` cycles after a reset of either side
+  (see Resets).
 
 Two updates must be at least 4 ``ring_clk`` cycles apart, so that the core
 has staged the first word before the shadow changes again. A full reload
 always meets this.
 
+``ring_clk`` must keep running through a core reset and for 4 cycles after
+its release. A handshake that a stopped ``ring_clk`` leaves open is forgotten
+by the core's reset but not by the ring, which then copies the held word on
+its first edge after the restart, whether or not the core is loading it at
+that moment, and the word can be torn. A host that stops ``ring_clk`` across
+a core reset must apply ``ring_rst_n`` after restarting it and before the
+next update.
+
 
 TAP and BIST
 ============
@@ -445,7 +458,8 @@ rising ``bist_run`` while ``bist_mode`` is high starts the engine.
 falls, and the fail bits are valid while ``bist_done`` is high. ``bist_done``
 rises within 40,000 core cycles of ``bist_run``.
 
-The configuration, the status counters and the flags are kept across a BIST.
+The configuration, the status counters and the flags, the queue's flag
+included, are kept across a BIST.
 A request still set when a core reset ends is served once the core holds its
 configuration again, with ``mag_tready`` low throughout.
 
@@ -472,14 +486,18 @@ accepts a transfer while the logic behind it is in reset.
        core then asks for the shadow configuration again and holds
        ``mag_tready`` low until the word has arrived and all partitions are
        out of reset, then discards beats until ``mag_tuser``. The ring and
-       the TAP are not affected, and the ring keeps the last status word it
-       received until the core sends a new one.
+       the TAP are not affected. The ring keeps the last status word it
+       received, from before the reset, until the first handshake after the
+       release, which completes within 12 ``ring_clk`` cycles of it. That
+       first word may still show bit 2 clear.
    * - ``ring_rst_n``
      - 4 ``ring_clk`` cycles
      - Resets the ring register, the shadow (to the defaults), the held
        status word and the ring side of the crossings, without an
        update toggle, so the core keeps its configuration. A staged word
-       whose commit meets the reset is dropped.
+       whose commit meets the reset is dropped. The held status word reads 0
+       until the first handshake after the release, which completes within 8
+       ``ring_clk`` cycles of it.
    * - ``tap_trst_n``
      - 4 ``tap_tck`` cycles
      - Puts the TAP in Test-Logic-Reset, loads IDCODE and clears the
@@ -548,7 +566,9 @@ When ``scan_mode`` is high the reset synchronizers are bypassed, the ring
 registers are clocked from the top's gated clock through ``clock_mux``, and
 the TAP is held in reset. The TAP registers are not scanned. The tester holds
 ``rst_n`` and ``ring_rst_n`` high through scan shift and capture, so the
-bypassed resets are timed in the functional modes only.
+bypassed resets are timed in the functional modes only. After a scan test the
+flops hold shift data, so every domain must be reset before functional use.
+Until then the status word, bit 23 included, has no meaning.
 
 
 Clocks and modes
diff --git a/model/cfar_model.py b/model/cfar_model.py
index 10dee2c..db96eef 100644
--- a/model/cfar_model.py
+++ b/model/cfar_model.py
@@ -13,6 +13,8 @@ Input rules and Selection lane). It has three levels:
 
 ``Clutter`` is the dense-clutter workload. ``sort_det_stream`` sorts a
 detection stream by frame the way a consumer must, and checks its order.
+``Status`` is the status word that the ring reads, which ``run_stream`` keeps
+as it goes.
 
 Selection lane
 --------------
@@ -43,6 +45,10 @@ The model settles them as follows, and the testbench should do the same.
   the frame with flag 44 only. The lines processed count only complete lines.
 * The cases give k already clamped to the lane, and give the raw rank fields
   in the frame cases, so the clamps are tested there.
+* The model has no cycles, so it cannot tell when the queue fills. The caller
+  gives the records inside the queue and the output stage while the consumer
+  holds det_tready low (``Status.records_inside``). The prefetch buffer and
+  the output stage hold six of them, so status bit 23 sets at 518.
 
 Configuration
 -------------
@@ -167,6 +173,11 @@ def bist_map_bit(partition=None, sram=None, bank=None):
     return partition * LINE_BUFFER_SRAMS + sram
 
 
+# Detection queue: records in its SRAMs, and those between a read and the port
+QUEUE_RECORDS = 512
+OUTPUT_STAGE_RECORDS = 6
+
+
 def bist_status(failing):
     """MBIST_STAT {fail, done, busy} and MBIST_MAP after a finished BIST with these bits failing."""
     fail_map = 0
@@ -465,6 +476,57 @@ def line_beats(cells):
     return [cells[2 * j] | cells[2 * j + 1] << 16 for j in range(BEATS)]
 
 
+# Status word
+
+@dataclass
+class Status:
+    """Status word of the ring: bits 22:0 as before, bit 23 the queue's sticky full flag."""
+    bist_done: bool = False
+    bist_fail: bool = False
+    configured: bool = False
+    flags: int = 0
+    frames_closed: int = 0
+    queue_held: bool = False
+
+    def word(self):
+        return (int(self.bist_done)
+                | int(self.bist_fail) << 1
+                | int(self.configured) << 2
+                | (self.flags & 0xF) << 3
+                | (self.frames_closed & 0xFFFF) << 7
+                | int(self.queue_held) << 23)
+
+    @classmethod
+    def from_word(cls, word):
+        if word >> 24:
+            raise ValueError(f"status word {word:010x} has bits above 23")
+        return cls(bist_done=bool(word & 1), bist_fail=bool(word >> 1 & 1), configured=bool(word >> 2 & 1),
+                   flags=word >> 3 & 0xF, frames_closed=word >> 7 & 0xFFFF, queue_held=bool(word >> 23 & 1))
+
+    def frame_closed(self, end):
+        self.flags |= end >> 42 & 0xF
+        self.frames_closed = (self.frames_closed + 1) & 0xFFFF
+
+    def queue_stored(self, stored):
+        if stored >= QUEUE_RECORDS:
+            self.queue_held = True
+
+    def records_inside(self, records):
+        self.queue_stored(records - OUTPUT_STAGE_RECORDS)
+
+    # The datapath reset at the end of a BIST keeps the flags, the count and bit 23
+    def bist_start(self):
+        self.bist_done = False
+        self.bist_fail = False
+
+    def bist_end(self, failing=()):
+        self.bist_done = True
+        self.bist_fail = bool(failing)
+
+    def core_reset(self):
+        self.__init__()
+
+
 @dataclass
 class Frame:
     number: int
@@ -485,6 +547,7 @@ class StreamResult:
     hits: dict
     ends: list
     frames: list
+    status: Status
 
     def sorted_hits(self):
         return [(key[0], self.hits[key]) for key in sorted(self.hits)]
@@ -504,6 +567,7 @@ class Top:
         self.current = None
         self.discarded = False
         self.parity = 0
+        self.status = Status(configured=True)
 
     def set_config(self, config):
         self.config = config
@@ -522,6 +586,7 @@ class Top:
         frame.flags |= flags
         frame.end = end_record(frame.parity, frame.flags, frame.lines, frame.hits)
         self.ends.append((frame.number, frame.end))
+        self.status.frame_closed(frame.end)
         self.current = None
 
     def _line_done(self):
@@ -555,15 +620,17 @@ class Top:
             if frame.line == LINES:
                 self._close()
 
-    def bist(self):
+    def bist(self, failing=()):
         # the datapath reset after BIST restarts the frame parity
+        self.status.bist_start()
         if self.current is not None:
             self._close(FLAG_BIST)
         self.discarded = False
         self.parity = 0
+        self.status.bist_end(failing)
 
     def result(self):
-        return StreamResult(self.hits, self.ends, self.frames)
+        return StreamResult(self.hits, self.ends, self.frames, self.status)
 
 
 def run_stream(beats, changes=(), bist=(), config=DEFAULT_CONFIG):
diff --git a/model/test_model.py b/model/test_model.py
index bad33be..e535525 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -399,6 +399,67 @@ def test_bist_map():
         raise AssertionError(f"bist_map_bit accepted {bad}")
 
 
+# Status word
+
+def test_status_word():
+    status = model.Status(bist_done=True, bist_fail=True, configured=True, flags=0b1010,
+                          frames_closed=0xBEEF, queue_held=True)
+    assert status.word() == 1 | 1 << 1 | 1 << 2 | 0b1010 << 3 | 0xBEEF << 7 | 1 << 23
+    assert status.word() >> 24 == 0
+    assert model.Status.from_word(status.word()) == status
+    assert model.Status().word() == 0
+    try:
+        model.Status.from_word(1 << 24)
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a status word with bit 24 set was read")
+
+    status = model.Status(frames_closed=0xFFFF)
+    status.frame_closed(model.end_record(0, 0, 1, 0))
+    assert status.frames_closed == 0 and not status.queue_held
+
+
+def test_status_queue_flag():
+    # the output stage takes six records before the SRAMs fill
+    status = model.Status(configured=True)
+    status.records_inside(517)
+    assert not status.queue_held
+    status.records_inside(518)
+    assert status.queue_held and status.word() >> 23 == 1
+
+    # sticky as the queue drains, and through a BIST; only a core reset clears it
+    status.records_inside(0)
+    status.bist_start()
+    assert status.queue_held and not status.bist_done
+    status.bist_end()
+    assert status.queue_held and status.bist_done
+    status.core_reset()
+    assert status.word() == 0
+
+    # a BIST alone does not set it
+    status.bist_start()
+    status.bist_end([3])
+    assert status.word() == 0b011
+
+
+def test_stream_status():
+    line = model.line_beats(flat_line())
+    beats = [(0, False, False)] + beats_of([line, line]) + beats_of([line]) + [(0, True, False)]
+    result = model.run_stream(beats, bist=[BEATS + 10])
+    ends = [model.decode_record(record) for _, record in result.ends]
+    assert len(ends) == 2
+    flags = 0
+    for _, record in result.ends:
+        flags |= record >> 42 & 0xF
+    word = result.status.word()
+    assert word & 0b111 == 0b101 and word >> 3 & 0xF == flags == 0b1110
+    assert word >> 7 & 0xFFFF == 2 and word >> 23 == 0
+
+    result.status.records_inside(model.QUEUE_RECORDS + model.OUTPUT_STAGE_RECORDS)
+    assert result.status.word() >> 23 == 1
+
+
 TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
 
 
diff --git a/rtl/top/config_ring.sv b/rtl/top/config_ring.sv
index ae9f145..33551a3 100644
--- a/rtl/top/config_ring.sv
+++ b/rtl/top/config_ring.sv
@@ -6,7 +6,8 @@
 // reset stays inactive for four more core cycles. After its own reset the core
 // asks for the shadow again with a request toggle, which the ring side answers
 // by flipping the update toggle. The status word goes back to the ring by a
-// four-phase request and acknowledge.
+// four-phase request and acknowledge. Its bit 23 is sticky: the detection
+// queue has held 512 records since the core's reset.
 module config_ring (
   // Ring side
   input  logic        ring_clk,
@@ -22,6 +23,7 @@ module config_ring (
   input  logic        bist_fail,
   input  logic        frame_closed,
   input  logic [3:0]  closed_flags,
+  input  logic        queue_full,
   output logic [36:0] config_word,
   output logic        config_ready
 );
@@ -32,7 +34,7 @@ module config_ring (
   // Core-side registers that the ring side reads
   logic        request_toggle_q;
   logic        status_request_q;
-  logic [22:0] status_held_q;
+  logic [23:0] status_held_q;
 
   // Ring side registers that the core reads
   logic [39:0] ring_q;
@@ -40,7 +42,7 @@ module config_ring (
   logic        update_toggle_q;
   logic        ring_alive_q;
   logic        status_ack_q;
-  logic [22:0] status_ring_q;
+  logic [23:0] status_ring_q;
 
   //--------------------------------------------------------------------------
   // Ring side
@@ -82,11 +84,11 @@ module config_ring (
       prime_q         <= 2'd0;
       request_seen_q  <= 1'b0;
       status_ack_q    <= 1'b0;
-      status_ring_q   <= 23'd0;
+      status_ring_q   <= 24'd0;
     end else begin
       // Ring register
       if (ring_update) begin
-        ring_q   <= {17'd0, status_ring_q};
+        ring_q   <= {16'd0, status_ring_q};
         shadow_q <= ring_q[36:0];
       end else begin
         ring_q <= {ring_in, ring_q[39:1]};
@@ -221,11 +223,12 @@ module config_ring (
   // Status word
   logic [3:0]  flags_seen_q;
   logic [15:0] frames_closed_q;
-  logic [22:0] status_now;
+  logic        queue_held_q;
+  logic [23:0] status_now;
   logic [3:0]  status_wait_q;
   logic        status_capture;
 
-  assign status_now = {frames_closed_q, flags_seen_q, config_ready, bist_fail, bist_done};
+  assign status_now = {queue_held_q, frames_closed_q, flags_seen_q, config_ready, bist_fail, bist_done};
 
   // After a core reset the first handshake waits 16 cycles, long enough for
   // the ring side to see the old request fall. The held word has no reset, so
@@ -236,6 +239,7 @@ module config_ring (
     if (!rst_n) begin
       flags_seen_q     <= 4'd0;
       frames_closed_q  <= 16'd0;
+      queue_held_q     <= 1'b0;
       status_request_q <= 1'b0;
       status_wait_q    <= 4'd0;
     end else begin
@@ -243,6 +247,9 @@ module config_ring (
         flags_seen_q    <= flags_seen_q | closed_flags;
         frames_closed_q <= frames_closed_q + 16'd1;
       end
+      if (queue_full) begin
+        queue_held_q <= 1'b1;
+      end
       if (status_wait_q != 4'd15) begin
         status_wait_q <= status_wait_q + 4'd1;
       end
diff --git a/rtl/top/det_queue.sv b/rtl/top/det_queue.sv
index f617702..285ebff 100644
--- a/rtl/top/det_queue.sv
+++ b/rtl/top/det_queue.sv
@@ -23,6 +23,7 @@ module det_queue (
   input  logic        prefetch_pop,
 
   output logic        idle,
+  output logic        full,
 
   // Memory BIST
   input  logic        bist_mode,
@@ -220,6 +221,9 @@ module det_queue (
   assign prefetch_valid = (prefetch_count_q != 3'd0);
   assign prefetch_data  = prefetch_q[prefetch_read_q];
 
+  // The queue holds 512 records in this cycle
+  assign full = full_q;
+
   // Every credit back means no record is stored, in flight or in the buffer
   assign idle = stored_zero_q && (credit_q == CREDITS);
 
diff --git a/rtl/top/dill_cfar.sv b/rtl/top/dill_cfar.sv
index f0e03d9..06ad148 100644
--- a/rtl/top/dill_cfar.sv
+++ b/rtl/top/dill_cfar.sv
@@ -118,6 +118,7 @@ module dill_cfar (
   logic [3:0]  closed_flags;
   logic        result_done;
   logic        result_fail;
+  logic        queue_full;
 
   config_ring u_config_ring (
     .ring_clk     (ring_clock),
@@ -131,6 +132,7 @@ module dill_cfar (
     .bist_fail    (result_fail),
     .frame_closed (frame_closed),
     .closed_flags (closed_flags),
+    .queue_full   (queue_full),
     .config_word  (config_word),
     .config_ready (config_ready)
   );
@@ -522,6 +524,7 @@ module dill_cfar (
     .prefetch_data  (prefetch_data),
     .prefetch_pop   (prefetch_pop),
     .idle           (store_idle),
+    .full           (queue_full),
     .bist_mode      (bist_mode),
     .bist_men       (queue_bist_men),
     .bist_wen       (queue_bist_wen),
diff --git a/tb/dill_cfar_tb.sv b/tb/dill_cfar_tb.sv
index f10cb3b..6f84f70 100644
--- a/tb/dill_cfar_tb.sv
+++ b/tb/dill_cfar_tb.sv
@@ -18,6 +18,9 @@ module dill_cfar_tb;
 
   localparam cfg_t CFG_DEFAULT = {4'd6, 8'h30, 8'h30, 8'h50, 4'd9, 5'd18};
 
+  // A zero scale makes every nonzero cell a hit
+  localparam cfg_t CFG_ALL_HITS = {4'd6, 8'h30, 8'h30, 8'h00, 4'd9, 5'd18};
+
   localparam real RING_PERIOD = 20.0;
   localparam real TCK_PERIOD = 40.0;
   localparam int COMMIT_MARGIN = 100;
@@ -255,6 +258,35 @@ module dill_cfar_tb;
   int edge_high_hits = 0;
   int beats_accepted = 0;
 
+  // Bounds on the detection queue's fill, for status bit 23. A partition's window takes its lines
+  // one after another at five cycles a cell, from the completion of each line at the earliest, so
+  // the hit record of cell c can't be made before that line's start plus 5c (less a slot's slack).
+  // End records count from the end of their frame. All records of a line are made within
+  // SETTLE_CYCLES of its completion (two lines of 1,024 cells), unless a full queue holds them
+  // back. With two candidate configurations a line counts the earliest of their records for the
+  // upper bound and the fewer for the lower.
+  localparam int QUEUE_RECORDS = 512;
+  localparam int OUTPUT_STAGE = 6;
+  localparam int SETTLE_CYCLES = 12000;
+  localparam int CELL_CYCLES = 5;
+  localparam int SLOT_SLACK = 40;
+
+  longint records_most = 0;
+  longint records_least = 0;
+  longint records_taken = 0;
+  longint records_released = 0;
+  int release_at [longint];
+  longint partition_free [4] = '{0, 0, 0, 0};
+  longint settled_least = 0;
+  longint settle_cycle [$];
+  int settle_count [$];
+  int ready_low_run = 0;
+  bit ready_always = 1'b1;
+  bit low_since_empty = 1'b0;
+  bit queue_possible = 1'b0;
+  bit queue_sure = 1'b0;
+  bit queue_flag_read = 1'b0;
+
   task automatic finish_run();
     $display("SUMMARY test=%s cycles=%0d beats=%0d hit_records=%0d end_records=%0d line_end_hits=%0d/%0d errors=%0d",
              test_name, cycle, beats_accepted, hits_checked, ends_checked, edge_low_hits, edge_high_hits, errors);
@@ -352,6 +384,8 @@ module dill_cfar_tb;
     note($sformatf("frame %0d ended after %0d lines, early %b", receiving.number, receiving.lines_done, early));
     receiving.early |= early;
     receiving.ended = 1'b1;
+    records_made(1, 1);
+    release_record(cycle);
     receiving = null;
     beat_in_line = 0;
   endfunction
@@ -377,14 +411,57 @@ module dill_cfar_tb;
       fail($sformatf("bench model has frame %0d %s, which the model case does not", frame, show(records[at])));
   endfunction
 
+  function automatic void records_made(int most, int least);
+    records_most += most;
+    records_least += least;
+    settle_cycle.push_back(cycle);
+    settle_count.push_back(least);
+  endfunction
+
+  function automatic void release_record(longint at);
+    if (at <= cycle)
+      records_released++;
+    else if (release_at.exists(at))
+      release_at[at]++;
+    else
+      release_at[at] = 1;
+  endfunction
+
+  // Release times of a line's records: the i-th is due when the i-th of any candidate can be made
+  function automatic void release_line(line_expect expect_line, int candidates, int partition);
+    longint start;
+    int most;
+    start = cycle > partition_free[partition] ? cycle : partition_free[partition];
+    partition_free[partition] = start + CELL_CYCLES * 1024;
+    most = 0;
+    for (int i = 0; i < candidates; i++)
+      most = expect_line.records[i].size() > most ? expect_line.records[i].size() : most;
+    for (int r = 0; r < most; r++) begin
+      int first_cell;
+      first_cell = 1024;
+      for (int i = 0; i < candidates; i++)
+        if (r < expect_line.records[i].size() && int'(expect_line.records[i][r][37:28]) < first_cell)
+          first_cell = int'(expect_line.records[i][r][37:28]);
+      release_record(start + CELL_CYCLES * first_cell - SLOT_SLACK);
+    end
+  endfunction
+
   function automatic void line_complete();
     line_expect expect_line;
+    int most;
+    int least;
     expect_line = new();
+    most = 0;
+    least = 1024;
     foreach (receiving.configs[i]) begin
       expect_line.records[i] = cfar_reference::line_records(line_cells, receiving.configs[i],
                                                             receiving.number[0], line_in_frame);
       receiving.hits[i] += expect_line.records[i].size();
+      most = expect_line.records[i].size() > most ? expect_line.records[i].size() : most;
+      least = expect_line.records[i].size() < least ? expect_line.records[i].size() : least;
     end
+    records_made(most, least);
+    release_line(expect_line, receiving.configs.size(), line_in_frame % 4);
     if (golden_active)
       golden_line(receiving.number, line_in_frame, expect_line.records[0]);
     receiving.lines[line_in_frame] = expect_line;
@@ -611,6 +688,7 @@ module dill_cfar_tb;
   endfunction
 
   function automatic void take_record(logic [47:0] record, logic last);
+    records_taken++;
     if ($isunknown(record) || $isunknown(last)) begin
       fail($sformatf("det_tdata %h or det_tlast %b unknown while valid", record, last));
       return;
@@ -635,6 +713,21 @@ module dill_cfar_tb;
     bist_requested = 1'b0;
     frames_closed = 0;
     sticky_flags = '0;
+    records_most = 0;
+    records_least = 0;
+    records_taken = 0;
+    records_released = 0;
+    release_at.delete();
+    partition_free = '{0, 0, 0, 0};
+    settled_least = 0;
+    settle_cycle.delete();
+    settle_count.delete();
+    ready_low_run = 0;
+    ready_always = 1'b1;
+    low_since_empty = 1'b0;
+    queue_possible = 1'b0;
+    queue_sure = 1'b0;
+    queue_flag_read = 1'b0;
     core_configs.delete();
     core_configs.push_back(shadow);
   endfunction
@@ -655,6 +748,40 @@ module dill_cfar_tb;
         fail($sformatf("mag_tready %b det_tvalid %b just after rst_n fell", mag_tready, det_tvalid));
     end
 
+  // With det_tready high in every cycle one record leaves in every cycle, so the queue never grows.
+  // With det_tready low since the block was empty the prefetch buffer and the output stage fill
+  // first. The queue surely fills once det_tready has been low for SETTLE_CYCLES and the settled
+  // records exceed what the output stage and the SRAMs hold.
+  function automatic void queue_bounds();
+    longint held;
+    longint due;
+    if (det_tready === 1'b1) begin
+      ready_low_run = 0;
+      low_since_empty = 1'b0;
+    end else begin
+      ready_low_run++;
+      ready_always = 1'b0;
+      if (records_most == records_taken)
+        low_since_empty = 1'b1;
+    end
+    while (release_at.first(due) && due <= cycle) begin
+      records_released += release_at[due];
+      release_at.delete(due);
+    end
+    if (records_taken > records_released)
+      fail($sformatf("bench: %0d records taken, but only %0d can have been made by now", records_taken,
+                     records_released));
+    held = records_released - records_taken - (low_since_empty ? OUTPUT_STAGE : 0);
+    if (!ready_always && held >= QUEUE_RECORDS)
+      queue_possible = 1'b1;
+    while (settle_cycle.size() > 0 && settle_cycle[0] <= cycle - SETTLE_CYCLES) begin
+      settled_least += settle_count.pop_front();
+      void'(settle_cycle.pop_front());
+    end
+    if (ready_low_run >= SETTLE_CYCLES && settled_least - records_taken >= QUEUE_RECORDS + OUTPUT_STAGE)
+      queue_sure = 1'b1;
+  endfunction
+
   // Stream monitor and protocol checks
   wire mag_fire = rst_n === 1'b1 && mag_tvalid === 1'b1 && mag_tready === 1'b1;
   bit det_stalled = 1'b0;
@@ -686,6 +813,7 @@ module dill_cfar_tb;
         det_stalled = det_tvalid === 1'b1 && det_tready !== 1'b1;
         det_held_data = det_tdata;
         det_held_last = det_tlast;
+        queue_bounds();
       end
     end
   end
@@ -821,6 +949,33 @@ module dill_cfar_tb;
     endcase
   endfunction
 
+  // Exactly `count` nonzero cells
+  function automatic void make_sparse_line(int count);
+    int placed;
+    foreach (source_cells[c])
+      source_cells[c] = '0;
+    placed = 0;
+    while (placed < count) begin
+      int c;
+      c = $urandom_range(1023);
+      if (source_cells[c] == 16'd0) begin
+        source_cells[c] = 16'(1 + $urandom_range(65534));
+        placed++;
+      end
+    end
+  endfunction
+
+  // A frame start from source_cells. Its first beat goes while det_tready still runs, so that the
+  // end record of the frame it closes has left before det_tready is held low for the rest.
+  task automatic send_line_held();
+    send_beat({source_cells[1], source_cells[0]}, 1'b0, 1'b1);
+    drain();
+    det_ready_percent = 0;
+    repeat (4) @(posedge clk);
+    for (int j = 1; j < 512; j++)
+      send_beat({source_cells[2 * j + 1], source_cells[2 * j]}, j == 511, 1'b0);
+  endtask
+
   // A frame: whole lines, then cut_beats of a line that the next mag_tuser cuts
   task automatic send_frame(int lines, int cut_beats = 0, int kind = -1);
     for (int l = 0; l <= lines; l++) begin
@@ -913,20 +1068,48 @@ module dill_cfar_tb;
     ring_shift(ring_word(core_configs[0]), 0, status);
   endtask
 
-  task automatic check_status(bit bist_done_expected, bit bist_fail_expected = 1'b0);
+  // Bit 23 is expected as queue_expected says (0 or 1), or else from the bounds on the queue's
+  // fill. A fill that the bounds leave open is reported and not judged.
+  // One status read, as ring_status, that also gives the time and core cycle of its update edge
+  task automatic ring_read(output logic [39:0] status, output realtime update_at, output longint update_cycle);
+    logic [39:0] seen;
+    ring_shift(ring_word(core_configs[0]), 0, seen);
+    ring_update_pulse();
+    update_at = ring_edge_at;
+    update_cycle = cycle;
+    shadow = core_configs[0];
+    ring_shift(ring_word(core_configs[0]), 0, status);
+  endtask
+
+  task automatic check_status(bit bist_done_expected, bit bist_fail_expected = 1'b0, int queue_expected = -1);
     logic [39:0] status;
     logic [39:0] expected;
+    bit sure;
+    int queue;
     repeat (300) @(posedge clk);
+    sure = queue_sure;
     ring_status(status);
+    queue = queue_expected;
+    if (queue < 0)
+      queue = sure ? 1 : queue_possible ? -1 : 0;
+    else if ((queue == 1 && !queue_possible) || (queue == 0 && sure))
+      fail($sformatf("bench: status bit 23 expected %0d, but the queue %s", queue,
+                     queue == 1 ? "cannot have held 512 records" : "has surely held 512 records"));
     expected = '0;
     expected[0] = bist_done_expected;
     expected[1] = bist_fail_expected;
     expected[2] = 1'b1;
     expected[6:3] = sticky_flags;
     expected[22:7] = 16'(frames_closed);
+    expected[23] = queue == 1 || (queue < 0 && status[23] === 1'b1);
+    if (queue < 0)
+      $display("status bit 23 read as %b and not judged: the queue may have filled", status[23]);
+    if (queue_flag_read && status[23] !== 1'b1)
+      fail("status bit 23 fell without a core reset");
     if (status !== expected)
-      fail($sformatf("ring status %h, expected %h (bist done %b fail %b config %b flags %b frames %0d)",
-                     status, expected, status[0], status[1], status[2], status[6:3], status[22:7]));
+      fail($sformatf("ring status %h, expected %h (bist done %b fail %b config %b flags %b frames %0d queue %b)",
+                     status, expected, status[0], status[1], status[2], status[6:3], status[22:7], status[23]));
+    queue_flag_read |= status[23] === 1'b1;
   endtask
 
   // The ring does not shift while in reset. From a random two-state start a flop whose reset
@@ -1122,13 +1305,19 @@ module dill_cfar_tb;
 
   // Requests BIST and waits for done. The map clears when the request is set, and both registers
   // are read in full once done.
-  task automatic run_bist(logic [SRAMS-1:0] map_expected = '0);
+  // A consumer hold keeps det_tready low for that many cycles after the request, and then high.
+  task automatic run_bist(logic [SRAMS-1:0] map_expected = '0, int consumer_hold = 0);
     logic [63:0] data;
     request_bist();
     tap_dr(1, 64'h0, data);
     if (data[0] !== 1'b1)
       fail("MBIST_CTRL does not capture the pending request");
     check_bist_result(3'b001, '0, "just after the request");
+    if (consumer_hold > 0) begin
+      repeat (consumer_hold) @(posedge clk);
+      check_bist_result(3'b001, '0, "while det_tready is held low");
+      det_ready_percent = 100;
+    end
     wait_bist_done();
     check_bist_result({|map_expected, 2'b10}, map_expected, "after BIST");
     tap_ir(IR_MBIST_CTRL);
@@ -1461,6 +1650,7 @@ module dill_cfar_tb;
     run_bist();
     if (bist_requested)
       fail("BIST ran without closing the open frame (no end record with flag 44)");
+    check_status(1'b1, 1'b0, 0);
 
     // the rest of the cut line is discarded
     make_line(LINE_CLUTTER);
@@ -1482,6 +1672,20 @@ module dill_cfar_tb;
     drain();
     check_idcode();
     check_status(1'b1);
+
+    // A full queue, then a BIST that waits for det_tready and one with the queue idle. Neither
+    // changes bit 23, and the records held through the first come out whole.
+    ring_load(CFG_ALL_HITS);
+    make_sparse_line(1024);
+    send_line_held();
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    check_status(1'b1, 1'b0, 1);
+    run_bist('0, 5000);
+    if (bist_requested)
+      fail("BIST with a full queue ran without closing the open frame (no end record with flag 44)");
+    check_status(1'b1, 1'b0, 1);
+    run_bist();
+    check_status(1'b1, 1'b0, 1);
     check_line_ends();
   endtask
 
@@ -1572,6 +1776,270 @@ module dill_cfar_tb;
                      first_again, last_again));
   endtask
 
+  // The queue filled from an empty block with det_tready low. With 517 records inside bit 23 stays
+  // clear and the 518th sets it. Further lines then back up through the partitions to mag_tready.
+  task automatic queue_fill();
+    bit source_done;
+    int blocked;
+
+    drain();
+    ring_load(CFG_ALL_HITS);
+    source_gap_percent = 0;
+    make_sparse_line(300);
+    send_line_held();
+    make_sparse_line(217);
+    send_line();
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    check_status(1'b0, 1'b0, 0);
+
+    make_sparse_line(1);
+    send_line();
+    repeat (SETTLE_CYCLES) @(posedge clk);
+    check_status(1'b0, 1'b0, 1);
+
+    // A source kept waiting 16,000 cycles, three times the time a partition needs to free a
+    // line buffer, shows the backpressure. Then the consumer takes everything.
+    source_done = 1'b0;
+    fork
+      begin
+        for (int l = 0; l < 12; l++) begin
+          make_sparse_line(1024);
+          send_line();
+        end
+        source_done = 1'b1;
+      end
+      begin
+        blocked = 0;
+        while (blocked < 16000 && !source_done) begin
+          @(posedge clk);
+          blocked = mag_tvalid === 1'b1 && mag_tready !== 1'b1 ? blocked + 1 : 0;
+        end
+        if (blocked < 16000)
+          fail("every line was accepted with the queue full and det_tready low");
+        det_ready_percent = 100;
+      end
+    join
+    send_frame(0, 1);
+    drain();
+    check_status(1'b0, 1'b0, 1);
+  endtask
+
+  // A core reset, the shadow's configuration of all hits, and one line of 1,024 hits with
+  // det_tready low
+  task automatic queue_line_after_reset(output longint line_done);
+    det_ready_percent = 0;
+    source_gap_percent = 0;
+    core_reset_pulse();
+    wait_ready(4000);
+    if (core_configs[0] !== CFG_ALL_HITS)
+      ring_load(CFG_ALL_HITS);
+    make_sparse_line(1024);
+    send_line(512, 1'b1);
+    line_done = cycle;
+  endtask
+
+  // Bit 23 set, then a core reset released k ring cycles and a few ns before a status update. The
+  // ring shows the whole word from before the reset or one from after it, and one from after it
+  // once 12 ring cycles have passed. Bit 2 of the first word after the reset may still be clear.
+  task automatic core_reset_status_sweep();
+    longint line_done;
+    realtime old_latest;
+    realtime new_earliest;
+    old_latest = -1.0;
+    new_earliest = 1.0e9;
+    for (int k = 0; k < 16; k++) begin
+      logic [39:0] full_word;
+      logic [39:0] status;
+      logic [39:0] seen;
+      realtime released;
+      realtime update_at;
+      realtime offset;
+      longint update_cycle;
+
+      queue_line_after_reset(line_done);
+      full_word = '0;
+      for (int poll = 0; poll < 40 && full_word[23] !== 1'b1; poll++)
+        ring_read(full_word, update_at, update_cycle);
+      if (full_word !== 40'h00_0080_0004)
+        fail($sformatf("core reset sweep %0d: ring status %h with the queue full, expected 0000800004", k, full_word));
+
+      // the update edge comes 41 ring edges after the launch point
+      offset = 1.3 + 0.9 * (k % 8);
+      ring_launch_point();
+      fork
+        begin
+          ring_shift(ring_word(core_configs[0]), 0, seen);
+          ring_update_pulse();
+          update_at = ring_edge_at;
+          ring_shift(ring_word(core_configs[0]), 0, status);
+        end
+        begin
+          repeat (38 - k) @(posedge ring_clk);
+          #(3.0 * RING_PERIOD - offset - 8.0 * clk_period);
+          rst_n = 1'b0;
+          #(8.0 * clk_period);
+          rst_n = 1'b1;
+          released = $realtime;
+        end
+      join
+      if (status !== full_word && status !== 40'h0 && status !== 40'h4)
+        fail($sformatf("core reset sweep %0d: ring status %h, update %0.1f ns after the release, is neither the word before the reset nor one after it",
+                       k, status, update_at - released));
+      else if (status === full_word && update_at - released >= 12.0 * RING_PERIOD)
+        fail($sformatf("core reset sweep %0d: ring status %h from before the reset, update %0.1f ns after the release", k,
+                       status, update_at - released));
+      if (status === full_word && update_at - released > old_latest)
+        old_latest = update_at - released;
+      if (status !== full_word && update_at - released < new_earliest)
+        new_earliest = update_at - released;
+      wait_ready(4000);
+    end
+    $display("core reset sweep: the word from before the reset up to %0.1f ns after the release, one from after it from %0.1f ns",
+             old_latest, new_earliest);
+    if (old_latest < 0.0 || new_earliest > 1.0e8)
+      fail("core reset sweep does not span the first handshake after the reset");
+    det_ready_percent = 100;
+  endtask
+
+  // A ring reset at each phase of the status handshake while bit 23 rises, then an update one to
+  // ten ring cycles after the release: the ring reads 0 or a whole word, a whole word from 8 ring
+  // cycles on, and bit 23 never falls back. The fill is placed by a first run of the same line,
+  // whose timing the core repeats after each reset.
+  task automatic ring_reset_status_sweep();
+    localparam logic [39:0] CLEAR = 40'h00_0000_0004;
+    localparam logic [39:0] FULL = 40'h00_0080_0004;
+    longint age;
+    longint line_done;
+    longint fill_low;
+    longint fill_high;
+    logic [39:0] first;
+    logic [39:0] second;
+    realtime released;
+    realtime first_at;
+    realtime second_at;
+    longint first_cycle;
+    longint second_cycle;
+    int zero_reads;
+    int clear_reads;
+    int full_reads;
+    realtime zero_latest;
+
+    // an update this many core cycles after the fill reads it, with a margin of eight cycles
+    age = longint'($ceil(32.0 * RING_PERIOD / clk_period)) + 8;
+
+    queue_line_after_reset(line_done);
+    fill_low = 0;
+    fill_high = -1;
+    second = '0;
+    for (int poll = 0; poll < 40 && second[23] !== 1'b1; poll++) begin
+      ring_read(second, second_at, second_cycle);
+      if (second !== CLEAR && second !== FULL)
+        fail($sformatf("ring reset sweep: ring status %h while the queue fills", second));
+      if (second[23] !== 1'b1)
+        fill_low = second_cycle - line_done - age;
+      else
+        fill_high = second_cycle - line_done + 8;
+    end
+    if (fill_high < 0) begin
+      fail("ring reset sweep: status bit 23 never set with 1,024 records held back");
+      return;
+    end
+    $display("ring reset sweep: the queue fills %0d to %0d cycles after its line", fill_low, fill_high);
+
+    zero_reads = 0;
+    clear_reads = 0;
+    full_reads = 0;
+    zero_latest = -1.0;
+    for (int k = 0; k < 20; k++) begin
+      queue_line_after_reset(line_done);
+
+      // a reset of four ring cycles, 12.5 core cycles, ending at steps of 23 cycles around the fill
+      while (cycle < line_done + fill_low - 150 + 23 * k - 13)
+        @(posedge clk);
+      #(0.37 * k);
+      ring_rst_n = 1'b0;
+      #(4.0 * RING_PERIOD);
+      ring_rst_n = 1'b1;
+      released = $realtime;
+
+      // the ring holds zeros, so this update gives the shadow a zero word; the next one restores it
+      ring_in = 1'b0;
+      repeat (k % 10) @(posedge ring_clk);
+      ring_update_pulse();
+      first_at = ring_edge_at;
+      first_cycle = cycle;
+      ring_shift(ring_word(core_configs[0]), 0, first);
+      ring_update_pulse();
+      second_at = ring_edge_at;
+      second_cycle = cycle;
+      shadow = core_configs[0];
+      ring_shift(ring_word(core_configs[0]), 0, second);
+
+      if (first !== 40'h0 && first !== CLEAR && first !== FULL)
+        fail($sformatf("ring reset sweep %0d: ring status %h, update %0.1f ns after the release, is torn", k, first,
+                       first_at - released));
+      else if (first === 40'h0 && first_at - released >= 8.0 * RING_PERIOD)
+        fail($sformatf("ring reset sweep %0d: ring status 0, update %0.1f ns after the release", k, first_at - released));
+      if (second !== CLEAR && second !== FULL)
+        fail($sformatf("ring reset sweep %0d: ring status %h, update %0.1f ns after the release, is not a whole word",
+                       k, second, second_at - released));
+      if (first === FULL && second !== FULL)
+        fail($sformatf("ring reset sweep %0d: status bit 23 fell from one read to the next", k));
+      if ((first === FULL && first_cycle - line_done < fill_low) || (second === FULL && second_cycle - line_done < fill_low))
+        fail($sformatf("ring reset sweep %0d: status bit 23 set before the queue can have filled", k));
+      if (second === CLEAR && second_cycle - line_done > fill_high + age)
+        fail($sformatf("ring reset sweep %0d: status bit 23 clear %0d cycles after the queue filled", k,
+                       second_cycle - line_done - fill_high));
+      zero_reads += int'(first === 40'h0);
+      clear_reads += int'(second === CLEAR);
+      full_reads += int'(second === FULL);
+    end
+    $display("ring reset sweep: %0d first reads gave 0, and the second reads gave bit 23 clear %0d times and set %0d times",
+             zero_reads, clear_reads, full_reads);
+    if (zero_reads == 0 || clear_reads == 0 || full_reads == 0)
+      fail("ring reset sweep does not span the fill and the first handshake after the reset");
+
+    // with bit 23 set long before, an update k ring cycles after a ring reset's release
+    while (cycle < line_done + fill_high + age)
+      @(posedge clk);
+    full_reads = 0;
+    for (int k = 0; k < 12; k++) begin
+      #(1.1 * k);
+      ring_rst_n = 1'b0;
+      #(4.0 * RING_PERIOD);
+      ring_rst_n = 1'b1;
+      released = $realtime;
+      ring_in = 1'b0;
+      repeat (k) @(posedge ring_clk);
+      ring_update_pulse();
+      first_at = ring_edge_at;
+      ring_shift(ring_word(core_configs[0]), 0, first);
+      ring_update_pulse();
+      shadow = core_configs[0];
+      ring_shift(ring_word(core_configs[0]), 0, second);
+      if (first !== 40'h0 && first !== FULL)
+        fail($sformatf("ring reset %0d with bit 23 set: ring status %h, update %0.1f ns after the release", k, first,
+                       first_at - released));
+      else if (first !== FULL && first_at - released >= 8.0 * RING_PERIOD)
+        fail($sformatf("ring reset %0d with bit 23 set: ring status 0, update %0.1f ns after the release", k,
+                       first_at - released));
+      if (second !== FULL)
+        fail($sformatf("ring reset %0d with bit 23 set: second ring status %h", k, second));
+      if (first === 40'h0 && first_at - released > zero_latest)
+        zero_latest = first_at - released;
+      full_reads += int'(first === FULL);
+    end
+    $display("ring reset with bit 23 set: 0 read up to %0.1f ns after the release", zero_latest);
+    if (zero_latest < 0.0 || full_reads == 0)
+      fail("ring resets with bit 23 set do not span the first handshake after the release");
+
+    // the records held through it all come out
+    det_ready_percent = 100;
+    send_frame(0, 1);
+    drain();
+    check_status(1'b0, 1'b0, 1);
+  endtask
+
   // Core reset alone in mid-traffic, then with the ring clock stopped
   task automatic test_reset_core();
     cfg_t loaded;
@@ -1651,6 +2119,14 @@ module dill_cfar_tb;
     send_frame(0, 1);
     drain();
     check_status(1'b0);
+
+    // the queue's flag through a drain, then cleared by a core reset alone
+    queue_fill();
+    core_reset_pulse();
+    wait_ready(4000);
+    check_status(1'b0, 1'b0, 0);
+    core_reset_status_sweep();
+    check_status(1'b0, 1'b0, 0);
     check_line_ends();
   endtask
 
@@ -1911,6 +2387,7 @@ module dill_cfar_tb;
     send_frame(0, 1);
     drain(120000);
     check_status(1'b0);
+    ring_reset_status_sweep();
     check_line_ends();
   endtask
 
@@ -2078,7 +2555,8 @@ module dill_cfar_tb;
       void'($urandom(seed));
     void'($value$plusargs("test=%s", test_name));
     verbose = $test$plusargs("verbose");
-    limit_us = test_name == "workload" || test_name == "golden" ? 3500.0 : test_name == "bist_fault" ? 8000.0 : 1500.0;
+    limit_us = test_name == "workload" || test_name == "golden" ? 3500.0 : test_name == "bist_fault" ? 8000.0
+               : test_name == "reset_core" || test_name == "reset_xfer" ? 3000.0 : 1500.0;
     fork
       begin
         #(limit_us * 1000.0);
