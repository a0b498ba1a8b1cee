diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -300,7 +300,13 @@
 bytes replace an earlier one's. ``st_ready`` falls when the block has no room
 for the next store, which happens in these cases:
 
-* the store buffer has no free entry for a store that needs one;
+* the store buffer has no free entry for a store that needs one, or fewer
+  than four free entries for a store that misses both the store buffer and
+  the hot pages (allocation hold), until four entries are free again. The
+  hold is decided per line: a partial store to a clean line of a hot page
+  still takes an entry, and a store to a line of a page being demoted is
+  held. ``st_ready`` falls once three stores wait undecided, so up to two
+  more stores are accepted after a held one;
 * the hot-page bank of a store that goes to a hot page has a full request
   queue, as happens with partial stores to different dirty lines of one bank,
   which run at one store every two cycles;
@@ -431,12 +437,15 @@
      - RW
      - 16
      - bits 6:0, lines of a page in the store buffer that promote it. 0 turns
-       promotion off. Values above 64 act as 64.
+       promotion off. Values above 64 act as 64. Under the allocation hold a
+       page gathers at most ``SB_ENTRIES`` − 3 lines, so larger values never
+       promote.
    * - 0x008
      - ``SB_WATERMARK``
      - RW
      - 32
-     - bits 6:0, store-buffer occupancy at which eviction starts
+     - bits 6:0, store-buffer occupancy at which eviction starts. Values
+       above ``SB_ENTRIES`` − 12 act as ``SB_ENTRIES`` − 12.
    * - 0x00C
      - ``FILL_TIMEOUT``
      - RW
@@ -524,7 +533,9 @@
      - the new value applies from some cycle after the write, and the order
        against stores in flight is free
    * - flush and new stores
-     - stores accepted after the flush starts may stay buffered
+     - stores accepted after the flush starts may stay buffered, and so may
+       a store that was accepted before it but still waited for an entry
+       when it started
    * - flush written while a flush runs
      - the running flush is extended, and ``flush`` reads 1 until every byte
        stored before the last write has left on ``ln_``
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -170,6 +170,8 @@
    of a hot page is one of these, and so is a store whose line has an older
    copy in the packer.
 #. With no free entry, the store waits in the skid and ``st_ready`` falls.
+   While fewer than four entries are free, a store that reaches this rule
+   waits in the same way (allocation hold), unless its page is hot.
 
 A store with no byte enable leaves the skid without effect. In *D* + 1 the
 lanes and the mask regfile are written from the slot. The lanes are written
@@ -194,11 +196,18 @@
 ~~~~~~~~
 
 The SB evicts while its occupancy is at or above the smaller of
-``SB_WATERMARK`` and ``SB_ENTRIES`` − 4, during a flush, and whenever a store
+``SB_WATERMARK`` and ``SB_ENTRIES`` − 12, during a flush, and whenever a store
 waits for an entry. Eviction is a pipeline of its own. Entries that it has
 already picked when the occupancy falls below the level still leave, so
 eviction can end some entries below the level, and how far below is free.
 
+The fixed level keeps the allocation hold out of normal traffic. An
+allocation reaches the eviction trigger three cycles later, and the first
+line picked then frees its entry five cycles after that, so up to seven more
+entries are allocated before the count falls. Eviction that starts with
+twelve entries free therefore leaves at least five free while it keeps pace
+with one allocation a cycle, and the hold begins only below four.
+
 .. list-table::
    :header-rows: 1
 
@@ -1094,9 +1103,16 @@
 
 The allocation hold adds one term to the store decision loop, which is why the
 base keeps 10% of the period there as slack. It relies on the eviction rule,
-which keeps evicting while a store waits and while fewer than five entries
-are free, so ``st_ready`` always rises again. Control bit 4 is reserved and
-reads as zero in the base revision.
+which keeps evicting while a store waits, so ``st_ready`` always rises again.
+Control bit 4 is reserved and reads as zero in the base revision.
+
+In the ``workload`` run eviction starts at the ``SB_WATERMARK`` reset value
+of 32, and the occupancy rises up to six entries above it before eviction
+catches up. With the base eviction levels, the hold alone therefore held
+stores in 142 cycles of the 20,000-cycle window and lowered the figure from
+57.606 to 57.197 GB/s. The ECO revision also lowers the fixed eviction level
+to ``SB_ENTRIES`` − 12, as the eviction rules describe, and the run then
+measures 57.606 GB/s with no held store in the window.
 
 The base layout carries spare cells (flops, muxes, NAND and NOR gates and
 inverters) next to the store decision logic, the promotion controller and the
@@ -1124,10 +1140,12 @@
        ``room`` is high, which is ``chosen_valid`` gated off while fewer than
        four entries are free and the page is not hot (``hp_sd_hot`` low).
        ``alloc``, ``pop`` and ``store_wait`` use ``room`` in place of
-       ``chosen_valid``.
+       ``chosen_valid``. ``evict_level`` compares ``sb_occupancy`` with
+       ``SB_ENTRIES`` − 12 in place of ``SB_ENTRIES`` − 4.
      - compares of ``sb_occupancy`` with ``SB_ENTRIES`` − 3, and with
-       ``SB_ENTRIES`` − 4 while ``write_alloc`` is high, and the gating of the
-       chosen entry, about 15 cells
+       ``SB_ENTRIES`` − 4 while ``write_alloc`` is high, the gating of the
+       chosen entry, and the new constant of the eviction compare, about 20
+       cells
      - none
    * - promotion fence
      - ``wcb_regs``: ``CTRL`` bit 4 in ``hclk``, bit 32 of the configuration
diff --git a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -175,6 +175,14 @@
        store (``st_be`` 0xF) to each line takes an entry behind its packed
        copy, and ``CTRL.flush`` is written.
      -
+   * - ``hold_barred``
+     - In the ECO revision, runs after ``hold_age_order`` in the
+       ``watermark`` simulation. ``SB_ENTRIES`` − 2 lines are packed and
+       barred as in ``barred_flush``, with ``FILL_TIMEOUT`` at 6,000, and four
+       partial stores to new cold lines follow, so that a store is held
+       while fewer than four entries are free. Every store must be taken
+       within 1,000 cycles, as in ``barred_sweep``.
+     -
    * - ``barred_sweep``
      - Runs after ``barred_flush``. The same steps with 1, 2, 3, 5, 9, 17
        and ``SB_ENTRIES`` − 5 lines, each followed by a flush. Then
