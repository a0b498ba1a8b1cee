diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -66,12 +66,14 @@
   (the back end must tolerate a withdrawn ``ln_valid`` or ``mq_valid`` at a
   core reset only). The configuration registers keep their values and are
   sent into the core again after its reset ends, before the first store is
-  accepted. Status and event counters are kept in the core, so a core reset
+  accepted. ``CTRL.fence`` therefore keeps its value and still blocks
+  promotions after the reset. Status and event counters are kept in the core, so a core reset
   clears them. A core reset ends a flush in progress, or drops one not yet
   started, along with the data that it discards. ``CTRL.flush`` reads 0 once
   the next two status snapshots show no flush.
 * Fabric reset alone returns the configuration registers to their reset
-  values and sends those into the core. The event counters, which are kept in
+  values and sends those into the core. ``CTRL.fence`` reads 0, and
+  promotions may start again once that value has reached the core. The event counters, which are kept in
   the core, are not cleared, and their snapshot is sent again. Core traffic
   continues without a pause, and so does a flush that the core runs.
   ``CTRL.flush`` then reads 0 until the next status snapshot arrives, and 1
@@ -430,8 +432,9 @@
      - 0x1
      - bit 0 ``enable``: stores and probes are accepted. Bit 1 ``flush``:
        writing 1 starts a flush, and the bit reads 1 until the flush has
-       ended (writing 0 has no effect). Bit 4 is reserved for a later
-       revision and reads 0.
+       ended (writing 0 has no effect). Bit 4 ``fence``: while it is 1, no
+       new promotion starts, and promotion requests are dropped. A promotion
+       or demotion under way finishes.
    * - 0x004
      - ``PROMO_COUNT``
      - RW
@@ -539,3 +542,11 @@
    * - flush written while a flush runs
      - the running flush is extended, and ``flush`` reads 1 until every byte
        stored before the last write has left on ``ln_``
+   * - ``fence`` written to 1 and a page reaching ``PROMO_COUNT``
+     - a promotion that starts before the new value reaches the core runs to
+       its end. No promotion starts after that while the bit is 1. The new
+       value reaches the core within two rounds of the configuration
+       handshake, and a ``STATUS`` read returns a snapshot taken up to two
+       rounds of the status handshake earlier, so ``STATUS`` bit 17 shows
+       the fence in force only when read 40 ``hclk`` cycles or more after
+       the write.
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -120,10 +120,16 @@
 ``clk`` edge at which the synchronized reset is seen, so no east transfer
 starts during it. The register block keeps its configuration and sends it into
 the core again once the core reset has ended. Until that word arrives the
-core holds ``enable`` low, so no store is accepted before it.
+core holds ``enable`` low, so no store is accepted before it. The core reset
+also clears the core's copy of the promotion fence (``rg_fence``), and that
+word sets it again from ``CTRL`` bit 4. No promotion can be requested before
+the first store is accepted, so a fence that was set stays in force across a
+core reset.
 
 A fabric reset alone returns the configuration registers to their reset
-values and sends those into the core, where traffic continues. The event
+values and sends those into the core, where traffic continues. The promotion
+fence is cleared with them, and promotions start again once that word has
+reached the core. The event
 counters run on in the core and are not cleared. The register block's copy
 of status and counters is cleared, so those registers read zero until the
 next status word arrives, a few ``hclk`` cycles after the reset ends. The
@@ -381,6 +387,14 @@
 arriving store holds anything of it, so that no late write-back can reach the
 next page in that frame.
 
+While the promotion fence (``CTRL`` bit 4) is set in the core, no request
+leaves the queue and the queue is emptied, so requests made meanwhile are
+dropped. A request that the controller takes from the queue in the cycle in
+which the fence reaches the core is dropped too, as a request for a held page
+is. A promotion that has started runs to its end, its demotion included, and
+so does a flush. A page whose request was dropped asks again
+with its next allocation after the fence has been cleared.
+
 A flush waits for a running promotion to end and takes no promotion request
 until it has ended. It evicts every SB entry that was valid at its start,
 closes the open sector and demotes every valid frame in frame order. It then
@@ -627,15 +641,15 @@
 Registers
 ---------
 
-The AHB-Lite subordinate on ``hclk`` holds ``CTRL`` (enable, flush),
+The AHB-Lite subordinate on ``hclk`` holds ``CTRL`` (enable, flush, fence),
 ``PROMO_COUNT``, ``SB_WATERMARK``, ``FILL_TIMEOUT``, ``STATUS``, the event
 counters and ``CONFIG``. The configuration crosses into ``clk`` as one word
 with a four-phase request and acknowledge handshake that runs all the time,
 so the whole word is sent again as soon as the last transfer has ended, and
 after either reset. A flush rides on the next configuration word. The event
 counters count in ``clk`` and are cleared by the core reset only. Status and
-a snapshot of the counters cross back the same way. Control bit 4 is
-reserved for the promotion fence and reads as zero in the base revision.
+a snapshot of the counters cross back the same way. Control bit 4, the
+promotion fence, is bit 32 of the configuration word.
 
 Floorplan
 ---------
@@ -1104,7 +1118,8 @@
 The allocation hold adds one term to the store decision loop, which is why the
 base keeps 10% of the period there as slack. It relies on the eviction rule,
 which keeps evicting while a store waits, so ``st_ready`` always rises again.
-Control bit 4 is reserved and reads as zero in the base revision.
+Control bit 4 is reserved and reads as zero in the base revision, and is the
+promotion fence in the ECO revision.
 
 In the ``workload`` run eviction starts at the ``SB_WATERMARK`` reset value
 of 32, and the occupancy rises up to six entries above it before eviction
