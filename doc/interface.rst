Babahoyo-EIF: ports and registers
==================================

This is what the block shows at its pins and in its registers. Entry formats,
the merge rule and the error kinds are in ``doc/specification.rst``. L is the
number of lanes (2, and 3 in the derivative of release 3.0) and N the number of scan chains (12).

Ports
-----

=====================  =====  =========  ==========  =============================================
Port                   Dir    Width      Clock       Behaviour
=====================  =====  =========  ==========  =============================================
core_clk               in     1                      core clock, 1.0 GHz
core_rst_n             in     1          async       core reset, active low
in_valid               in     L          core_clk    lane l offers ``in_desc[96l+95:96l]``
in_ready               out    L          core_clk    lane l accepts at an edge where both are high
in_desc                in     96L        core_clk    input descriptors
out_valid              out    L          core_clk    lane l delivers a merged descriptor
out_desc               out    256L       core_clk    merged descriptors
out_mtu_exceeded       out    L          core_clk    frame with pushed tags longer than merged MTU
out_parity_error       out    L          core_clk    an entry read was in error
fabric_clk             in     1                      fabric clock, 400 MHz
fabric_rst_n           in     1          fabric_clk  fabric reset, active low, synchronous
ahb_hsel               in     1          fabric_clk  AHB-Lite slave select
ahb_haddr              in     12         fabric_clk  byte address
ahb_htrans             in     2          fabric_clk  IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite             in     1          fabric_clk
ahb_hsize              in     3          fabric_clk  only 2 (word) is legal
ahb_hwdata             in     32         fabric_clk
ahb_hready             in     1          fabric_clk  previous transfer has ended
ahb_hrdata             out    32         fabric_clk
ahb_hreadyout          out    1          fabric_clk
ahb_hresp              out    1          fabric_clk  1 is ERROR
irq                    out    1          fabric_clk  error capture valid and enabled
scan_en                in     1                      scan shift enable, 0 in functional mode
test_mode              in     1                      test mode, 0 in functional mode
scan_in                in     N                      scan chain inputs
scan_out               out    N                      scan chain outputs
=====================  =====  =========  ==========  =============================================

Descriptor links
~~~~~~~~~~~~~~~~

A lane accepts a descriptor at a rising edge of ``core_clk`` at which
``in_valid`` and ``in_ready`` are both high. ``in_ready`` is low:

* from the moment ``core_rst_n`` falls until it rises, and it may be low at
  up to 6 edges after ``core_rst_n`` rises and is high from the 7th;
* for exactly one cycle, on every lane, for each table write.

It is high at every other edge. It never depends on ``in_valid``.

A descriptor accepted at edge *n* is delivered at edge *n+11*: ``out_valid``
is high for the one cycle after that edge, and ``out_desc``,
``out_mtu_exceeded`` and ``out_parity_error`` carry its result. While
``out_valid`` is low these outputs hold the last descriptor delivered. Each
accepted descriptor is delivered exactly once and in order, unless a core
reset flushes it, in which case it is not delivered at all.

Descriptors due at the first 3 edges after ``core_rst_n`` falls may still be
delivered, with their results, and none later. From the 4th edge
``out_valid`` is low and ``out_mtu_exceeded`` and ``out_parity_error`` are 0
until the next delivery, while ``out_desc`` is undefined.

From release 1.1 on, ``out_mtu_exceeded`` counts the tags that the rewrite
block will push. It is set when ``length`` plus 4 for the outer tag (when
``out_desc`` bits 138:137, its TPID select, are not 0) and 4 for the inner
tag (when bits 166:155, its VID, are not 0) exceeds the merged MTU in bits
104:91, summed in 15 bits, and it is 0 when ``out_parity_error`` is 1. A
descriptor of length 1496 with an MTU of 1500 and only the outer tag pushed
gives 1500 and no flag, and the same descriptor with both tags gives 1504
and the flag. Release 1.0 set the flag when ``length`` alone exceeded the
MTU.

A lookup and a table write that meet on one entry are ordered by the write's
bubble: a descriptor accepted before the cycle in which ``in_ready`` is low
for that write sees the old entry, and one accepted after it sees the new
entry, in every lane.

AHB-Lite slave
~~~~~~~~~~~~~~

A transfer is taken in its address phase at a rising edge of ``fabric_clk``
with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. IDLE and BUSY
transfers get a zero-wait OKAY. An OKAY transfer has no wait state, and read
data is on ``ahb_hrdata`` in the data phase. The one exception is a word
write of WCOMMAND or RCOMMAND, which has exactly one wait state
(``ahb_hreadyout`` low, ``ahb_hresp`` low), because its index and copy can only
be checked against ``ahb_hwdata``, which arrives in the data phase. A command
write refused at its address phase (wrong size, misaligned, busy, core in
reset) gets the ERROR response without the wait state. A transfer gets the two-cycle
ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high)
and has no effect when:

* ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0;
* the address is not in the register table below;
* it writes a read-only register;
* it writes a write data word or the write command while a write is busy;
* it writes the read command while a read-back is busy;
* it writes the write or read command while STATUS shows the core in reset
  (bit 4);
* a command's index is beyond its table (VRF 1,023, VLAN 511, LAG 255, port
  63), or a read command's copy is L or more.

``ahb_hreadyout`` is high and ``ahb_hresp`` is low during and after
``fabric_rst_n``, and a transfer in the first cycle after it rises is served.

Registers
---------

Addresses are byte offsets. Registers that take no reset read unknown until
they are written.

========  ==============  ====  ===========  ================================================
Offset    Name            Type  Reset        Contents
========  ==============  ====  ===========  ================================================
0x000     WDATA0-7        RW    none         write data; WDATAn holds entry bits 32n+31:32n,
- 0x01C                                      and words beyond the table's width are ignored
0x020     WCOMMAND        RW    none         bits 9:0 index, 13:12 table; a write starts a
                                             table write
0x024     RCOMMAND        RW    none         bits 9:0 index, 13:12 table, 17:16 copy; a write
                                             starts a read-back of that lane's copy
0x028     STATUS          RO    0            bit 0 write busy, 1 read-back busy, 2 write
                                             aborted, 3 read-back aborted, 4 core in reset
0x02C     IRQ_ENABLE      RW    0            bit 0 enables ``irq``
0x030     ERROR_STATUS    RW    0            bit 0 error captured; writing 1 to bit 0 clears
                                             the capture
0x034     ERROR_CAPTURE   RO    0            bits 9:0 index, 13:12 table, 17:16 lane, 22:20
                                             kind, while bit 0 of ERROR_STATUS is set; else 0
0x040     RDATA0-7        RO    none         read-back data; RDATAn holds entry bits
- 0x05C                                      32n+31:32n, and words beyond the width read 0
========  ==============  ====  ===========  ================================================

Table codes are 0 VRF, 1 VLAN, 2 LAG and 3 port. Unused register bits read 0
and are ignored on write.

Write
~~~~~

A write of WCOMMAND sets write busy from the end of its data phase, so a
transfer whose address phase is at that edge already finds the channel busy.
Busy clears once the entry is written in every copy, within 16 fabric cycles
of the end of the WCOMMAND data phase. The table write itself
happens 4 to 16 core cycles after the command is written. A lookup accepted
after the write's bubble sees the new entry, so software that reads STATUS and
finds write busy clear knows that every later descriptor sees the entry.

Read-back
~~~~~~~~~

A write of RCOMMAND sets read-back busy from the end of its data phase, so a
transfer whose address phase is at that edge already finds the channel busy.
A read-back whose lane gives its table a slot at once, as an idle lane does,
completes within 16 fabric cycles of the end of the RCOMMAND data phase. When
busy clears, RDATA0-7 hold the
entry as stored, parity bits included, and no parity check is made. A
read-back waits for a free slot in its lane's copy (``doc/specification.rst``,
Read-back sequence), so under unbroken traffic that reads its table it stays
busy. A read-back and a write to the same entry that are busy at the same time
are not ordered: the read-back returns the old or the new entry.

Errors and interrupt
~~~~~~~~~~~~~~~~~~~~

The first descriptor delivered with ``out_parity_error`` sets ERROR_STATUS
bit 0 and ERROR_CAPTURE within 8 fabric cycles. Writing 1 to ERROR_STATUS
bit 0 clears both within 8 fabric cycles, and an error delivered before the
clear has taken effect in the core may be lost. A clear that has completed
its AHB write still takes effect if ``fabric_rst_n`` falls in the next fabric
cycle, and the first error after it is then captured. ``irq`` is a registered copy
of ERROR_STATUS bit 0 AND IRQ_ENABLE bit 0.

Resets and accesses
~~~~~~~~~~~~~~~~~~~

=============================  ===============================================================
Case                           Outcome
=============================  ===============================================================
core reset, no access          tables kept, pipelines flushed, error capture cleared
core reset during a write      the write is done in every copy or in none; STATUS shows write
                               busy clear and write aborted once the fabric sees the reset,
                               unless the acknowledge arrived first, in which case the write
                               completed normally
core reset during a read-back  STATUS shows read-back aborted, or the read-back completed
                               normally if its acknowledge arrived first; RDATA is unchanged
                               when aborted
fabric reset, no access        lookups go on; registers with a reset return to it; an error
                               capture held in the core shows again in ERROR_STATUS and
                               ERROR_CAPTURE within 8 fabric cycles of the release
fabric reset during a write    if the core had seen the request the write is done, otherwise
                               it is not; no acknowledge of it reaches the fabric
fabric reset during a          abandoned if it had no slot yet; otherwise the read register
read-back                      is loaded but RDATA is not
command written while STATUS   refused with the ERROR response and has no effect
bit 4 is 1
=============================  ===============================================================

The aborted bits of STATUS are cleared when the next command of their channel
is written.
