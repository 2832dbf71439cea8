.. ===========================================================================
.. interface.rst
.. Ports, registers and ordering rules of the engine
.. ===========================================================================

=================================
Hibonite-CCE Ports and Registers
=================================

1 Top ports
===========

Each partition interface is one bus of the top, indexed by partition k
(0 to 3). A bus of width W per partition is a top port of width 4W, with
partition k on bits W(k+1)-1 to Wk. The top ports are listed below.

==========================  =====  ======  =========  =======================================
Port                        Dir    Width   Clock      Function
==========================  =====  ======  =========  =======================================
``clk``                     in     1                  core clock
``rst_n``                   in     1       async      core reset, active low
``axi_clk``                 in     1                  AXI4-Lite clock, ``clk`` / 2
``axi_rst_n``               in     1       async      AXI4-Lite reset, active low
``net_save_valid``          in     4       clk        save beat offered
``net_save_ready``          out    4       clk        save beat accepted
``net_save_last``           in     4       clk        last group of the stream
``net_save_data``           in     4096    clk        one group per partition
``net_restore_valid``       out    4       clk        restore beat offered
``net_restore_ready``       in     4       clk        restore beat accepted
``net_restore_last``        out    4       clk        last group of the stream
``net_restore_data``        out    4096    clk        one group per partition
``mf_wr_valid``             out    4       clk        write of one line
``mf_wr_addr``              out    136     clk        line address (64-byte lines)
``mf_wr_data``              out    2048    clk        line data
``mf_wr_credit``            in     4       clk        one write credit per pulse
``mf_link_up``              out    4       clk        partition counts credits
``mf_rd_req_valid``         out    4       clk        read request of one line
``mf_rd_req_addr``          out    136     clk        line address
``mf_rd_req_credit``        in     4       clk        one request credit per pulse
``mf_rd_resp_valid``        in     4       clk        read response, in request order
``mf_rd_resp_data``         in     2048    clk        line data
``s_axi_awvalid``           in     1       axi_clk    AXI4-Lite write address
``s_axi_awready``           out    1       axi_clk
``s_axi_awaddr``            in     16      axi_clk
``s_axi_awprot``            in     3       axi_clk    ignored
``s_axi_wvalid``            in     1       axi_clk    write data
``s_axi_wready``            out    1       axi_clk
``s_axi_wdata``             in     32      axi_clk
``s_axi_wstrb``             in     4       axi_clk    see section 4.2
``s_axi_bvalid``            out    1       axi_clk    write response
``s_axi_bready``            in     1       axi_clk
``s_axi_bresp``             out    2       axi_clk
``s_axi_arvalid``           in     1       axi_clk    read address
``s_axi_arready``           out    1       axi_clk
``s_axi_araddr``            in     16      axi_clk
``s_axi_arprot``            in     3       axi_clk    ignored
``s_axi_rvalid``            out    1       axi_clk    read data
``s_axi_rready``            in     1       axi_clk
``s_axi_rdata``             out    32      axi_clk
``s_axi_rresp``             out    2       axi_clk
``scan_en``                 in     1                  scan shift enable
``test_mode``               in     1                  clock gates open, reset bypass
``scan_in``                 in     36                 chains: 8k to 8k+7 partition k, 32 to 35 top
``scan_out``                out    36                 tied low until the chains are stitched
==========================  =====  ======  =========  =======================================

The network and fabric streams follow these rules. A beat moves in a cycle in
which valid and ready are both high. Valid, once high, stays high with its
data until the beat moves. Every credit, response and write is a one-cycle
pulse per item. The partition's fabric outputs are valid with no handshake:
the partition sends a write or a request only with a credit in hand.

2 Partition ports
=================

``cce_partition`` has the per-partition slices of the network and fabric
ports, with the same names and widths W, and the ports below.

==========================  =====  ======  =======================================================
Port                        Dir    Width   Function
==========================  =====  ======  =======================================================
``clk``                     in     1       core clock
``rst_n``                   in     1       synchronized core reset, synchronous, active low
``cfg_valid``               in     1       one-cycle register access
``cfg_write``               in     1       1 for a write
``cfg_addr``                in     6       word address within the partition's 256 bytes
``cfg_wdata``               in     32      write data
``cfg_rdata``               out    32      read data, valid with ``cfg_ack``
``cfg_ack``                 out    1       one-cycle answer to each access
``idx_wr_valid``            out    1       index record write
``idx_wr_group``            out    9       group number
``idx_wr_record``           out    64      record (specification section 2.5)
``idx_rd_req_valid``        out    1       index record read
``idx_rd_req_group``        out    9       group number
``idx_rd_resp_valid``       in     1       record read data, three cycles after the request
``idx_rd_resp_record``      in     64      record
``scan_en``                 in     1       scan shift enable
``test_mode``               in     1       clock gates open
``scan_in``                 in     8       chain inputs
``scan_out``                out    8       chain outputs, tied low until stitched
==========================  =====  ======  =======================================================

A partition answers each ``cfg_valid`` with exactly one ``cfg_ack``, at most
4 cycles later, and takes a new access only after the answer. It answers
nothing while in reset. ``idx_rd_resp_valid`` follows the request by exactly
three cycles: the top registers the request beside the index banks, the bank
samples it one cycle later, and the read data are registered at the top
before they leave.

3 Address map
=============

The AXI4-Lite address map is given below. Addresses are byte addresses, and
every register is 32 bits wide at a 4-byte aligned address.

=================  ======  =================================================
Base               Size    Content
=================  ======  =================================================
0x0000             0x0100  top registers (section 4.1)
0x1000 + 0x100k    0x0100  partition k registers (section 4.2)
0x8000 + 0x1000k   0x1000  partition k index: record g at 8g, low word first
=================  ======  =================================================

An access outside these windows ends with DECERR (``bresp``/``rresp`` 3), and
reads return zero. An unused word inside a window reads zero and ignores
writes, with OKAY.

4 Registers
===========

4.1 Top registers
-----------------

The top registers are listed below.

=======  ===========  ======  ===========  ==============================================
Offset   Name         Access  Reset        Fields
=======  ===========  ======  ===========  ==============================================
0x000    ``ID``       RO      0x4343_4501  engine identification and revision
0x004    ``CONFIG``   RO      see fields   7:0 lanes per partition, 15:8 partitions (4)
0x008    ``SCRATCH``  RW      0x0000_0000  31:0 free for firmware
=======  ===========  ======  ===========  ==============================================

4.2 Partition registers
-----------------------

The registers of each partition are listed below. The partition decodes
``cfg_addr``, which is bits 7:2 of the AXI4-Lite address. Writes take all 32
bits, and ``s_axi_wstrb`` is ignored in every window but the index, where it
must be 0xF.

=======  ====================  ======  ===========  ==============================================
Offset   Name                  Access  Reset        Fields
=======  ====================  ======  ===========  ==============================================
0x00     ``CTRL``              WO      0            0 ``save_start``, 1 ``restore_start``,
                                                    2 ``clear_status``; reads zero
0x04     ``STATUS``            RO      0x0000_0000  0 ``save_busy``, 1 ``restore_busy``,
                                                    2 ``save_done``, 3 ``restore_done``,
                                                    4 ``overflow``, 5 ``start_error``,
                                                    6 ``link_up``
0x08     ``SAVE_BASE_LO``      RW      0            31:0 line address bits 31:0
0x0C     ``SAVE_BASE_HI``      RW      0            1:0 line address bits 33:32
0x10     ``RESTORE_BASE_LO``   RW      0            31:0 line address bits 31:0
0x14     ``RESTORE_BASE_HI``   RW      0            1:0 line address bits 33:32
0x18     ``SAVE_UNITS``        RO      0            17:0 units of the last save
0x1C     ``SAVE_GROUPS``       RO      0            9:0 groups stored by the last save
0x20     ``RESTORE_UNITS``     RW      0            17:0 units of the stream to restore
0x24     ``RESTORE_GROUPS``    RW      0            9:0 groups of the stream to restore
0x28     ``FALLBACK``          RO      0            reserved for the raw-fallback field;
                                                    reads zero, writes ignored
0x2C     ``CREDITS``           RO      0            4:0 write credits in hand,
                                                    12:8 read-request credits in hand
=======  ====================  ======  ===========  ==============================================

``save_done``, ``restore_done``, ``overflow`` and ``start_error`` are sticky.
``clear_status`` clears all four, a ``save_start`` that is taken clears
``save_done`` and ``overflow``, and a ``restore_start`` that is taken clears
``restore_done``. ``SAVE_UNITS`` and ``SAVE_GROUPS`` are written when a save
completes. Unused bits read zero. A write to a read-only register or to
unused bits changes nothing and ends with OKAY. A completion, an overflow or
a refused start in the same cycle as ``clear_status`` stays set. The base
addresses, ``RESTORE_UNITS`` and ``RESTORE_GROUPS`` are copied when a start
is taken, so writes to them during a run do not affect it.
``RESTORE_UNITS`` must not exceed 131,072, and a larger value is not
checked.

5 Ordering and outcomes
=======================

Where requests can meet on one address or resource, the outcome is as given
below.

=======================================================  =============================================
Case                                                     Outcome
=======================================================  =============================================
AXI4-Lite write and read presented in the same cycle     the write is served first; a read of the same
                                                         register returns the new value
AXI4-Lite write of a register, then a read of it         the read returns the written value. A read
                                                         of an index record returns the bank's
                                                         contents, so a low word written alone is
                                                         seen only once its high word has been written
AXI4-Lite access to the index while the partition is     served in a free bank cycle; its order
busy                                                     against the partition's own accesses to the
                                                         same record is free, so firmware accesses
                                                         the index only of an idle partition
low word of a record written twice before its high word  the second value is held; the first is lost
high word written with no low word since the last        the record takes the holding register's
record write                                             current value as its low word. The holding
                                                         register is not reset
``save_start`` or ``restore_start`` while busy           ignored, ``start_error`` set
``net_save_valid`` while no save is armed                not accepted (``net_save_ready`` low)
a save's next stream offered right after ``last``        not accepted until the next ``save_start``
credit pulses while ``mf_link_up`` is low                lost; the hub must not send them
AXI4-Lite access while ``rst_n`` is low, or pending      SLVERR and nothing changed, with two
when it asserts                                          exceptions. An answer that the slave
                                                         presents within 2 ``axi_clk`` cycles of the
                                                         assertion may still be OKAY. An index write
                                                         whose address and data were taken at least
                                                         one ``axi_clk`` cycle before ``rst_n`` falls
                                                         may already be in the bank, and one taken
                                                         later changes nothing
AXI4-Lite access to the core domain that the slave       SLVERR, because the core domain's reset is
takes up (its handshake, or the answer of the access     still seen through the synchronizer. From
before it, whichever is later) at one of the first 3     the 4th edge the access is served
rising edges of ``axi_clk`` with ``rst_n`` high
index write with a ``s_axi_wstrb`` other than 0xF        SLVERR, nothing changed
AXI4-Lite access in the first cycle after ``axi_rst_n``  served normally, with no answer of an
ends                                                     earlier access
=======================================================  =============================================

The AXI4-Lite slave serves one access at a time. It takes a write when both
address and data are present (they may arrive in either order) and a read
when no write is waiting. The slave answers an access that finds it free
within 7 ``axi_clk`` cycles of taking it, or 8 when ``rst_n`` asserts before
the answer. Its ``s_axi_bvalid`` or ``s_axi_rvalid`` is then high at the 7th
(or 8th) rising edge of ``axi_clk`` after the one that took the access, or
earlier.
