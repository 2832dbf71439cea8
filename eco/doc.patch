--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -166,8 +166,8 @@
 0x1C     ``SAVE_GROUPS``       RO      0            9:0 groups stored by the last save
 0x20     ``RESTORE_UNITS``     RW      0            17:0 units of the stream to restore
 0x24     ``RESTORE_GROUPS``    RW      0            9:0 groups of the stream to restore
-0x28     ``FALLBACK``          RO      0            reserved for the raw-fallback field;
-                                                    reads zero, writes ignored
+0x28     ``FALLBACK``          RW      0x0000_0002  2:0 N, raw fallback: a sector whose best
+                                                    coded size is at least 65 - N is stored RAW
 0x2C     ``CREDITS``           RO      0            4:0 write credits in hand,
                                                     12:8 read-request credits in hand
 =======  ====================  ======  ===========  ==============================================
@@ -184,6 +184,13 @@
 ``RESTORE_UNITS`` must not exceed 131,072, and a larger value is not
 checked.
 
+``FALLBACK`` holds N in bits 2:0, and bits 31:3 read zero and ignore writes.
+A sector stored RAW by the fallback has mode 0 and size 64 in its index
+record (specification section 11). A write acts on every sector that passes
+from C3 to C4 from the cycle of the partition's ``cfg_ack`` on (specification
+section 11.3), and firmware normally writes ``FALLBACK`` while the partition
+is idle. ``rst_n`` sets N to 2, and ``axi_rst_n`` leaves it as it is.
+
 5 Ordering and outcomes
 =======================
 
@@ -208,6 +215,10 @@
 record write                                             current value as its low word. The holding
                                                          register is not reset
 ``save_start`` or ``restore_start`` while busy           ignored, ``start_error`` set
+``FALLBACK`` written while a save is busy                each sector is coded wholly under one N, the
+                                                         new N from the half group that passes from C3
+                                                         to C4 in the cycle of ``cfg_ack`` on
+                                                         (specification section 11.3)
 ``net_save_valid`` while no save is armed                not accepted (``net_save_ready`` low)
 a save's next stream offered right after ``last``        not accepted until the next ``save_start``
 credit pulses while ``mf_link_up`` is low                lost; the hub must not send them
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -86,11 +86,13 @@
 ---------------
 
 Each lane computes the sizes of the six coded modes, takes the smallest, and
-codes the sector in that mode when the smallest size is below 64. Otherwise
-the sector is stored RAW with size 64. Among coded modes of equal size the
-lowest code is taken. The largest coded size is 66 units. Only 21 sizes can
-occur (10, 17, 18, 24, 30, 31, 34, 36, 38, 42, 45, 46, 48, 50, 52, 54, 58, 59,
-60, 62 and 64), so a coded sector is never larger than 62 units.
+codes the sector in that mode when the smallest size is below 64 and below
+65 - N, where N is the raw-fallback field of ``FALLBACK`` (section 11, reset
+2). Otherwise the sector is stored RAW with size 64. Among coded modes of
+equal size the lowest code is taken. The largest coded size is 66 units. Only
+21 sizes can occur (10, 17, 18, 24, 30, 31, 34, 36, 38, 42, 45, 46, 48, 50,
+52, 54, 58, 59, 60, 62 and 64), so a coded sector is never larger than 62
+units, and N of 0 to 2 gives the same choice.
 
 Examples of sector sizes are given below.
 
@@ -267,7 +269,8 @@
 C3     minimum of the sizes and mode choice, registered in the lane
        (``best_size_q``, ``best_mode_q``)
 C4     ``mode_q`` in the lane, and the size and mode copies at the centre
-       (``size_copy_q``, ``mode_copy_q``), all loaded straight from C3
+       (``size_copy_q``, ``mode_copy_q``), all loaded from C3 through the
+       raw-fallback compare and select (section 11)
 P1     running offset ``offset <= offset + size0 + size1 + size2 + size3``,
        lane start offsets, index record; payload items joined in the lane
 P2     payload shifted by bits 2 to 0 of its start offset
@@ -280,9 +283,9 @@
 valid in cycle t+6.
 
 The minimum is registered in C3 ahead of the size registers, outside the
-offset loop. The raw-fallback change of section 11 lands between C3 and C4,
-and the base layout keeps at least 250 ps of setup slack into the C4 size and
-mode registers and their centre copies.
+offset loop. The raw-fallback compare and select of section 11 stand between
+C3 and C4, where the base layout keeps at least 250 ps of setup slack into the
+C4 size and mode registers and their centre copies.
 
 4.3 Offset loop
 ---------------
@@ -859,10 +862,104 @@
 register bits at ``LANES`` = 2. At ``LANES`` = 2 each partition moves two
 sectors a cycle in each direction, and saves keep that rate at 2:1.
 
-11 Raw-fallback change
-======================
+11 Raw fallback
+===============
 
-The change adds a 3-bit field N (reset 2) in the reserved word ``FALLBACK`` of
-the partition register bank. A sector whose best size is at least 65 - N is
-stored RAW. The compare and select sit between the C3 minimum and the C4 size
-registers. The base revision reads the word as zero and ignores writes.
+11.1 Rule
+---------
+
+The 3-bit field N in bits 2:0 of the partition register ``FALLBACK`` (offset
+0x28, ``cfg_addr`` 0x0A) sets the raw fallback. A sector whose best coded
+size is at least 65 - N, which is one that saves fewer than N units over RAW,
+is stored RAW with size 64. N is 2 after ``rst_n``, and ``axi_rst_n`` leaves
+it as it is. Each partition has its own N.
+
+The compare is ``best_size_q + N >= 65``. From 64 up it holds for any set bit
+of ``best_size_q[5:0]`` or a nonzero N, and below 64 only from 58 up. Each
+lane therefore keeps a thermometer of N in registers of its own
+(``fallback_steps_q``), written on the free clock in the same cycle as N:
+step k (0 to 5) is set when N >= 7 - k, which is when a size of 58 + k takes
+the fallback, and bit 6 when N is nonzero. The lane picks the step for
+``best_size_q[2:0]``, so that the compare starts from registers and takes
+three levels of logic. The compare and the select that follow it sit between
+the C3 minimum (``best_size_q``, ``best_mode_q`` in the lane) and the C4 registers
+(``mode_q`` in the lane, ``size_copy_q`` and ``mode_copy_q`` in the packer),
+outside the offset loop. A sector that the minimum already stores RAW stays
+RAW under every N.
+
+The lane formats the payload from ``mode_q`` alone, so a sector turned RAW is
+formatted RAW (words 0 to 7, 64 units). The offset loop, the lane start
+offsets and the index record take the size and mode after the select, so the
+record carries mode 0 (RAW) and size 64 for such a sector. The restore path
+follows the record and needs no change.
+
+11.2 Effect on sizes
+--------------------
+
+The coded sizes that each N stores RAW are given below. Sizes 58 and 62 are
+DELTA16 or BASE16 sectors with two and one fitting fields, 60 is DELTA8 or
+BASE8 with one, and 59 is DELTA4 or BASE4 with one.
+
+====  ==========  ===============================
+N     65 - N      Coded sizes stored RAW
+====  ==========  ===============================
+0     65          none
+1     64          none
+2     63          none (reset, as the base)
+3     62          62
+4     61          62
+5     60          60, 62
+6     59          59, 60, 62
+7     58          58, 59, 60, 62
+====  ==========  ===============================
+
+A sector turned RAW grows by at most 6 units, and it is carried as any RAW
+sector is, so a save keeps full rate at 2:1 overall and the restore latency
+of section 4.4 is unchanged. The bench run ``fallback`` measures both under
+N = 0, 2 and 7 (section 9.3).
+
+11.3 Writes and revisions
+-------------------------
+
+A write of ``FALLBACK`` loads N in the register bank and the thermometers in
+the lanes at the same clock edge, the one that raises the partition's
+``cfg_ack`` for the write. The select between C3 and C4 reads the
+thermometers directly. A sector therefore takes the new N when it passes from
+C3 to C4 at the first edge that samples ``cfg_ack`` high or at a later edge,
+and the old N when it passes earlier. The lane's ``mode_q`` and the centre
+copies load at the same edge from the same select, so every sector is coded
+wholly under one value of N, and its payload, size and record agree.
+
+With ``LANES`` = 2 a group passes from C3 to C4 as two halves at consecutive
+edges, sectors 0 and 1 first. When the change falls between them, sectors 0
+and 1 are coded under the old N and sectors 2 and 3 under the new N. The
+record holds the mode and size of each sector, so such a group restores like
+any other.
+
+The cycles of a write at the top are given below, for an AXI4-Lite write that
+finds the slave and the bridge idle. Cycle w is the ``clk`` cycle at whose end
+the slave has taken both the address and the data of the write.
+
+=========  ===============================================================
+Cycle      Event
+=========  ===============================================================
+w          the slave takes the later of the write's address and data
+w + 7      ``cfg_valid`` high at the partition's pin
+w + 8      the register bank decodes the write, and N and the thermometers
+           load at the end of the cycle
+w + 9      ``cfg_ack`` high, and a half that passes from C3 to C4 at the end
+           of this cycle or later takes the new N
+=========  ===============================================================
+
+A half (a whole group with ``LANES`` = 4) enters C1 at the end of the cycle
+after its beat is accepted on ``net_save_*``, or at the end of the cycle
+after the half before it, whichever is later, and passes from C3 to C4 three
+cycles after it enters C1. Each cycle of hold delays the halves in the
+pipeline by one cycle. The change therefore falls at a sector that depends on
+the timing of the network port, and firmware normally writes ``FALLBACK``
+while the partition is idle. The bench run ``fallback`` writes it in mid-save
+on every partition and checks each sector against the reference model under
+the N of its half.
+
+The base revision reads ``FALLBACK`` as zero and ignores writes, which gives
+the choice of N = 2.
