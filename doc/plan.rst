Plan
====

irrawaddy-fec is the erasure-coded multipath sender of one port of a 400G
storage-fabric NIC, in ASAP7 at 1.0 GHz. It has one clock ``clk``, one reset
``rst_n`` and two levels: the top ``irrawaddy_fec`` and eight instances of the
hardened partition ``fec_slice``. Its ports and behaviour are specified in the
document *Interface*.

Data path
---------

The block never stalls inside. Every stage advances in every cycle and carries
a valid bit, and flow control acts only at admission in the west port.

The 64-byte beat is split into two chains of four slices. The north chain
(``u_slice_n0`` to ``u_slice_n3``) carries bytes 0 to 31 and the south chain
(``u_slice_s0`` to ``u_slice_s3``) bytes 32 to 63. Each chain is a bus of four
64-bit lanes and a control bundle. A slice takes lane 0 as its own eight bytes,
passes lanes 1 to 3 down by one lane through its input register, and appends its
own output as lane 3. After four slices the lanes hold the four outputs in byte
order. Every lane passes six registers in the chain: k feedthrough registers,
the three slice stages and 3 - k feedthrough registers for lane k.

=================  ==========  =============================================
stage              where       registers
=================  ==========  =============================================
west port          top         ``mb_`` inputs, admission counters, credits
issue              top         lanes, control bundles, descriptor
chain              slices      six registers for every lane
east port          top         ``tx_`` outputs
=================  ==========  =============================================

The descriptor and the transmit valid bit pass six spine stations between the
issue register and the east port, so they stay aligned with the lanes.

Partition ports
---------------

``fec_slice`` has the parameter ``N_ROWS``. Its control bundle is
``CTRL_W`` = 17 + 8 ``N_ROWS`` bits wide.

=================  ====  ==========  ==============================================
port               dir   width       function
=================  ====  ==========  ==============================================
``clk``            in    1           clock
``rst_n``          in    1           synchronous reset from the top's reset tree
``in_lanes``       in    256         lane k in bits 64k+63 to 64k
``in_ctrl``        in    ``CTRL_W``  control bundle of the beat on lane 0
``out_lanes``      out   256         lanes after this slice
``out_ctrl``       out   ``CTRL_W``  control bundle, one cycle later
``scan_en``        in    1           scan shift enable
``scan_in``        in    3           scan chain inputs
``scan_out``       out   3           scan chain outputs
=================  ====  ==========  ==============================================

=====================  ==========================================================
control bundle bits    field
=====================  ==========================================================
[0]                    valid
[1]                    kind: 0 source beat, 1 drain beat
[2]                    first block of the window (source beats)
[8:3]                  beat address a
[12:9]                 drain row (drain beats)
[16:13]                repair count R of the window
[24+8r:17+8r]           coefficient of row r for this block (source beats)
=====================  ==========================================================

``out_lanes`` lanes 0 to 2 are ``in_lanes`` lanes 1 to 3 one cycle later.
``out_lanes`` lane 3 is the slice's output three cycles after its lane 0 input:
the source data unchanged for a source beat, or word a of the drained row for a
drain beat. ``out_ctrl`` is ``in_ctrl`` one cycle later. An invalid beat gives
zero on lane 3.

Slice stages
------------

============  ================================================================
stage         content
============  ================================================================
S1            input register: lanes, control bundle
S1 to S2      ``N_ROWS`` x 8 GF(2^8) products of lane 0 by the coefficients;
              SRAM read of address a in rows below R, unless first block;
              drain: read of address a in the drain row
S2            products, lane 0, address, kind, first-block flag, R, drain row
S2 to S3      write data: the product in the first block, else read data XOR
              product, written at address a in rows below R
S3            output lane
============  ================================================================

Each row is a two-port SRAM ``fakeregfile_64x64`` (64 words of 64 bits) behind
the wrapper ``sram_2p_64x64``. A beat reads address a at the edge that loads S2
and writes address a one edge later, when the next beat reads a + 1, so no
forwarding is needed. The first block writes without reading, so the SRAMs need
no clearing. Each macro's ``rclk`` and ``wclk`` are gated by the read and write
enables through ``clock_gate``, the wrapper of the ASAP7 ICG cell, because the
macro's Liberty charges energy on every clock edge. The product registers are
clock gated by row.

Reset tree
----------

``rst_n`` passes four registers to every register of both levels: the pin
register, a station in the west region, a station for each slice or region on
the spine, and a station inside each slice or top region. All registers leave
reset at the same edge. ``mb_ready`` is also cleared from the pin itself, so it
is low in the cycle after ``rst_n`` is first sampled low.
