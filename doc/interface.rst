Interface of the micro-op cache
===============================

The ``uoc`` block is looked up by the branch predictor's queue on the north
edge, filled by the decoders on the west edge, and delivers tagged lines to
rename on the east edge. Software reaches its control and counters through an
APB slave on the south edge. This note gives everything that can be seen at
those ports, so that the block can be verified from it alone.

All functional ports except the APB ports are synchronous to the rising edge of
``clk``. The APB ports are synchronous to ``apb_clk``, which is asynchronous to
``clk``. A transfer on a valid/ready pair happens at a rising edge where both
are high. Every ready and valid output of the block comes straight from a flop.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1,176 ps
   * - ``rst_n``
     - in
     - 1
     - Core reset, synchronous, active low
   * - ``lkp_valid``
     - in
     - 1
     - Lookup request
   * - ``lkp_ready``
     - out
     - 1
     - Lookup accepted when high with ``lkp_valid``
   * - ``lkp_addr``
     - in
     - 48
     - Linear fetch address of the lookup
   * - ``lkp_flush``
     - in
     - 1
     - Redirect: discard every lookup and line in flight
   * - ``rsp_valid``
     - out
     - 1
     - One cycle per surviving lookup, in order
   * - ``rsp_hit``
     - out
     - 1
     - Hit (1) or miss (0) of that lookup, valid with ``rsp_valid``
   * - ``fill_valid``
     - in
     - 1
     - Fill line offered
   * - ``fill_ready``
     - out
     - 1
     - Fill accepted when high with ``fill_valid``
   * - ``fill_addr``
     - in
     - 48
     - Address of the line's first op
   * - ``fill_last``
     - in
     - 3
     - Slot of the line's last valid op
   * - ``fill_ops``
     - in
     - 512
     - Eight 64-bit ops, slot ``s`` at bits ``64*s+63:64*s``
   * - ``fill_imm``
     - in
     - 64
     - The line's immediate bits, carried unchanged
   * - ``ren_valid``
     - out
     - 1
     - Tagged line offered to rename
   * - ``ren_ready``
     - in
     - 1
     - Rename takes the line when high with ``ren_valid``
   * - ``ren_addr``
     - out
     - 48
     - Address of the line (equal to the lookup address)
   * - ``ren_last``
     - out
     - 3
     - Slot of the line's last valid op
   * - ``ren_ops``
     - out
     - 720
     - Eight 90-bit tagged ops, slot ``s`` at bits ``90*s+89:90*s``
   * - ``ren_imm``
     - out
     - 64
     - The line's immediate bits
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, synchronous to ``apb_clk``, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 controls
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready`` in the access phase
   * - ``apb_pready``
     - out
     - 1
     - Completes the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - Scan chains, tied off in the RTL and stitched in the layout

Op format
---------

Every op is 64 bits. The cache reads the fields below and carries the rest
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Notes
   * - 63:54
     - opcode
     - Table of idioms below
   * - 53:48
     - destination register
     -
   * - 47
     - destination valid
     -
   * - 46:41, 40
     - source 1, valid
     -
   * - 39:34, 33
     - source 2, valid
     -
   * - 32:27, 26
     - source 3, valid
     -
   * - 25:24
     - operand size
     - 0 = 8, 1 = 16, 2 = 32, 3 = 64 bits
   * - 23
     - writes the flags
     - The flags are a second destination
   * - 22
     - VEX form
     -
   * - 21:0
     - carried unchanged
     -

Register numbers are 6-bit architectural names: 0 to 15 are the integer
registers, 16 to 47 the vector registers, 48 the flags, and 49 to 63 microcode
temporaries. An op writes register ``r`` when its destination is valid and
equal to ``r``, or when ``r`` is 48 and bit 23 is set. An op reads the flags
by naming register 48 in a valid source field.

Slots above the line's last op are not ops. The fill path writes them as zero,
so ``ren_ops`` carries all-zero tagged ops there.

Idiom recognition
-----------------

Each op slot of a fill has its own recognizer, which sets at most one of two
marks. The marks are stored with the line and applied by the dependence scan.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Opcode
     - Name
     - Mark
   * - ``0x010``
     - MOV (register to register)
     - Eliminable move when the operand size is 32 or 64 bits, the destination
       and source 1 are valid and neither is register 48, sources 2 and 3 are
       not valid, and bit 23 is clear. A MOV is between integer registers or
       temporaries, and the decoders send no MOV that names a vector register
       (16 to 47)
   * - ``0x020``
     - XOR
     - Zero idiom when the operand size is 32 or 64 bits and sources 1 and 2
       are valid and name the same register
   * - ``0x021``
     - SUB
     - As XOR
   * - ``0x030`` to ``0x036``
     - PXOR, XORPS, XORPD, PSUBB, PSUBW, PSUBD, PSUBQ
     - Zero idiom when bit 22 (VEX form) is set and sources 1 and 2 are valid
       and name the same register, at any operand size

A zero idiom also needs a valid destination. Narrower integer forms and legacy
vector forms are not marked, because they leave part of the destination
unchanged. Every other opcode gets no mark.

Tagged op format
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - The op, unchanged
   * - 71:64
     - Source 1 tag
   * - 79:72
     - Source 2 tag
   * - 87:80
     - Source 3 tag
   * - 88
     - Zero idiom (the recognizer's mark)
   * - 89
     - Eliminated move (the recognizer's mark, confirmed by the scan)

A source tag is ``{kind[1:0], index[5:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Kind
     - Name
     - Index
   * - 0
     - NONE
     - 0. The source field is not valid
   * - 1
     - ARCH
     - The architectural register that rename must read
   * - 2
     - PRODUCER
     - The slot of the earlier op in the line that produces the value
   * - 3
     - ZERO
     - 0. The value is a known zero

Dependence scan
---------------

The scan tags every source of every op in the line. For a valid source of op
``j`` that names register ``r``, it looks for the nearest op ``i < j`` that
writes ``r``.

* No such op: ARCH ``r``.
* Op ``i`` is a zero idiom and ``r`` is not 48: ZERO. A reader of the flags
  gets PRODUCER ``i`` from a zero idiom.
* Op ``i`` is an eliminated move (bit 89 set) and ``r`` is its destination: the
  tag of op ``i``'s source 1, which has been resolved the same way. This is
  looking through the move.
* Otherwise: PRODUCER ``i``.

Each resolved tag carries a depth, the number of eliminated moves that it looked
through. A recognized move ``m`` is eliminated (bit 89 set) when both of these
hold, and otherwise it is an ordinary producer:

* the depth of its source 1 tag is at most 3, so that chains of up to four
  eliminated moves are followed, and a fifth move in a chain stays unmarked;
* a 64-bit move is always eligible. A 32-bit move zero-extends, so it is
  eligible only when its source 1 tag is ZERO, or PRODUCER ``p`` where op
  ``p`` has a 32-bit operand size. An ARCH source or a 64-bit, 16-bit or 8-bit
  producer leaves a 32-bit move unmarked.

Bit 88 is the recognizer's zero-idiom mark as it enters SCAN. The sources of a
zero idiom and of an eliminated move are tagged like any other sources. All of
this happens in one cycle (the SCAN stage).

Examples, all in one line (``r0`` is rax, ``r3`` is rbx):

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Slot
     - Op
     - Result
   * - 0
     - ``mov eax, ebx`` (32-bit MOV r0 from r3)
     - Source 1 ARCH 3. Not eliminated, because an outside register may hold
       upper bits
   * - 1
     - ``lea rdx, [rsi+rax*4]`` (reads r6, r0)
     - Sources ARCH 6 and PRODUCER 0
   * - 2
     - ``xor ecx, ecx`` (32-bit XOR, writes flags)
     - Zero idiom
   * - 3
     - ``mov r8d, ecx`` (32-bit MOV r8 from r1)
     - Source ZERO, eliminated
   * - 4
     - ``add r9, r8`` (64-bit ADD r9 from r9 and r8, writes the flags)
     - Sources ARCH 9 and ZERO
   * - 5
     - ``adc r10, r11`` (reads r10, r11 and the flags, r48)
     - Sources ARCH 10, ARCH 11 and PRODUCER 4

Defeature bits
~~~~~~~~~~~~~~

From release 1.1, bits 1 and 2 of CTRL turn off move elimination and
zero-idiom tagging. They act on the way out. The recognizers still mark every
fill and the stored line keeps its marks, so clearing a bit restores tagging
of the same lines without an invalidate. Lookups, fills, hits, the
pseudo-LRU and the counters are not affected.

* While MOVE_ELIM_DISABLE (bit 1) applies to a line, the line is scanned as if
  no op carried the move mark. No op has bit 89 set, and a source written by a
  recognized move gets PRODUCER of that move, as for any other producer.
* While ZERO_IDIOM_DISABLE (bit 2) applies to a line, the line is scanned as
  if no op carried the zero-idiom mark. No op has bit 88 set, no source is
  ZERO, and a source written by a recognized zero idiom gets PRODUCER of it.
  A zero idiom is then an ordinary producer of its operand size, so a 32-bit
  move of a 64-bit zero idiom's result is no longer eliminated, while one of a
  32-bit zero idiom's result still is.
* With both bits set, every op has bits 89 and 88 clear, and every source tag
  is NONE, ARCH or PRODUCER.

A line takes the two bits once, as it enters SCAN. That is the edge that ends
the cycle in which its hit response is presented (``rsp_valid`` and
``rsp_hit`` high). A line whose hit-response cycle ends at or before the edge
that performs a write of CTRL keeps the old value, and a line whose
hit-response cycle ends after it takes the new one. A line in SCAN or in the
output queue keeps its tags. Every op of a line therefore follows one
setting, and since lines reach rename in response order, the delivered lines
change from the old to the new setting at one point per write.

The edge that performs a write follows from the crossing (APB crossing,
below). The request rises at the ``apb_clk`` edge that ends the setup phase,
and the first ``clk`` edge after it is the first edge at which the
synchronizer can sample it. A ``clk`` edge at the same instant does not
count as after it. The write is performed at the third ``clk`` edge after the
end of the setup phase, or at the fourth when the first synchronizer stage
does not resolve to the new level at the first. This count holds for an
access whose setup phase ends three or more ``apb_clk`` cycles after the
previous access completed and after ``apb_rst_n`` rose. An earlier access
waits for the previous acknowledge to fall, or for the wait after an APB
reset, so its request rises and the write is performed at a later edge that
the ports do not show, before ``apb_pready`` rises. Its lines from the end of
the setup phase to ``apb_pready`` may follow either value. So for a write that
is performed:

* a line whose hit-response cycle ends at or before the third ``clk`` edge
  after the end of the setup phase keeps the old value;
* a line whose hit-response cycle ends at the fourth may follow either value;
* a line whose hit-response cycle ends at the fifth edge or later takes the
  new value.

A write that ends with ``apb_pslverr`` = 1 under a core reset (APB crossing)
is not performed and changes no line. A core reset after a performed write
clears both bits, so lines whose hit responses follow the reset are tagged
normally. A write cut off by an APB reset may or may not have been performed.
If it was, an access spaced as above was performed at the third or fourth
``clk`` edge after its setup phase ended, and an earlier one at an edge that
the ports do not show. A read of CTRL shows which.

Counter freeze
~~~~~~~~~~~~~~

From release 1.3, bit 3 of CTRL, COUNT_FREEZE, stops the seven counters, so
that software can read a consistent set of them: set the bit, read the
counters, clear the bit. While the bit is set, no new event enters the
counters. The bit holds events back before they are registered, so an event
that was registered before the bit was set is still counted. A write to a
counter still loads it, frozen or not. Lookups, fills, hits, delivery, the
pseudo-LRU and the defeature bits are not affected.

An event is counted at the edge after the one at which it happens (Registers,
below). A response and a hit happen at the edge that ends the cycle in which
the response is presented, a line and its ops at the edge that transfers the
line, a flush at an edge with ``lkp_flush`` high, and a fill and an eviction
at the fill's write edge, the one that ends its COMPARE cycle. With the
freeze, an event that happens at an edge is counted if the
bit was clear before that edge, and is not counted if the bit was set before
it. The edge that performs a write of CTRL still sees the old value of the
bit, and the edges after it see the new one. So, for the edge that performs a
write of CTRL:

* A write that sets the bit: an event that happens at that edge or earlier is
  counted, at the next edge (for an event at that edge, the edge after the
  write, when the bit is already set). An event that happens at a later edge
  is not counted.
* A write that clears the bit: an event that happens at that edge or earlier,
  while the bit was set, is not counted, and is not counted later either. An
  event that happens at the next edge or later is counted.
* A write that leaves the bit as it was changes nothing in the counting.

The edge that performs the write is counted as in Defeature bits. For a
write spaced as stated there, counting ``clk`` edges from the end of the setup
phase:

* For a write that sets the bit, an event that happens at or before the
  third edge is counted, one at the fourth edge may or may not be counted,
  and one at the fifth edge or later is not counted.
* For a write that clears the bit, an event that happens at or before the
  third edge is not counted, one at the fourth edge may or may not be
  counted, and one at the fifth edge or later is counted.

OP_COUNT follows LINE_COUNT: the ops of a line are counted exactly when its
line is. A write to a counter is performed at an edge of its own, never at
the edge that performs a write of CTRL. At the edge that performs a counter
write the counter takes the written value, and an event that the counter
would count at that edge is lost, as without the freeze. While the bit is
set, the counter then keeps the written value. After the bit is cleared, the
counter counts on from the value that it holds.

A core reset clears the bit, as it clears the other CTRL bits and the
counters, so an event that happens at the first edge after ``rst_n`` rises is
counted. An APB reset alone leaves the bit and the counters as they are. A
write of CTRL that ends with ``apb_pslverr`` = 1 under a core reset (APB
crossing) is not performed and leaves the bit. A write cut off by an APB
reset may or may not have been performed (Defeature bits), and a read of CTRL
shows which.

Revisions
~~~~~~~~~

ID reads ``0x554F43`` in bits 31:8 and the revision in bits 7:0:

* ``0x01``: releases 1.0 to 1.2. CTRL bits 1 and 2 exist from release 1.1
  on: software that needs to tell release 1.0 apart writes 0x6 to CTRL and
  reads it back (0x6 from release 1.1, 0x0 on release 1.0), then writes the
  value that it wants.
* ``0x02``: from release 1.3, with COUNT_FREEZE in CTRL bit 3 and the
  defeature bits.

Pipeline and latency
--------------------

A lookup accepted at the edge that ends cycle 0 is read from the tag macros in
cycle 1 (TAG), compared in cycle 2 (COMPARE), read from the data macros in
cycle 3 (DATA), scanned in cycle 4 (SCAN) and presented on ``ren_*`` in cycle
5. Its ``rsp_valid`` is presented in cycle 3. Without back-pressure every
lookup therefore reaches rename in 5 cycles, within the architecture's bound of
6.

Lookups complete in the order they were accepted. Each accepted lookup gets
exactly one response unless it is dropped by a flush or by a miss, as stated
below. A hit delivers exactly one line on ``ren_*``, in response order, unless
it is dropped by a flush.

Lookup
~~~~~~

The set index is ``addr[10:5]``. The stored tag is ``{addr[47:11],
addr[4:0]}`` (42 bits), so a lookup hits only a line whose ``fill_addr``
equals its ``lkp_addr`` exactly. A lookup hits when one of the set's eight
ways is valid and holds that tag, and when bit 0 of CTRL is clear. A hit makes
that way the most recently used in the set's pseudo-LRU.

``lkp_ready`` is low in a cycle that begins with two lookups waiting in the
lookup buffer, during reset, and in the two cycles that a fill reserves
(below). In the cycle of a fill's second slot it is high only when the lookup
buffer is empty, so that a lookup left over from back-pressure does not make
later lookups wait for the fills that follow. ``lkp_valid`` and ``lkp_addr``
may change or fall while ``lkp_ready`` is low.

Miss
~~~~

A miss is answered with ``rsp_valid`` = 1 and ``rsp_hit`` = 0, and no line is
delivered for it. Fetch then restarts from the missing address. The block
drops every lookup younger than the miss by itself: at the edge that ends the
cycle in which the miss response is presented, every lookup accepted before
that edge that has not been answered yet is discarded, and so is a lookup
transferred at that edge. Discarded lookups get no response, deliver no line
and do not update the pseudo-LRU. Lines older than the miss, in SCAN and the
output queue, are kept and delivered. Fetch therefore needs no flush on a
miss, and the first lookup transferred after that edge is the first of the new
path.

Flush
~~~~~

``lkp_flush`` is a redirect. When it is high at an edge, that edge empties the
lookup buffer, discards the lookups in TAG, COMPARE and DATA and the lines in
SCAN and the output queue, and cancels their pending responses. A response or
a rename transfer presented in the flush cycle itself still completes normally
at that edge. A lookup in COMPARE at the flush edge does not update the
pseudo-LRU, while one that had already left COMPARE has updated it. A lookup
transferred at the flush edge is kept as the first of the new path, unless a
miss response is presented in that cycle. Tags, valid bits, pseudo-LRU, the
fill buffer and a fill in flight are not affected.

Back-pressure
~~~~~~~~~~~~~

A line waits in the output queue (four lines) while ``ren_ready`` is low. The
head drives ``ren_*`` and holds every bit stable while ``ren_valid`` is high
and ``ren_ready`` is low. A tag read for a lookup is issued only when the
queue occupancy plus the lines in SCAN, DATA and COMPARE is at most four, so
no line is ever lost or duplicated. With ``ren_ready`` held high the block
delivers one line per cycle (eight ops per cycle on full lines).

Fill
~~~~

A fill transfer places the line in the fill buffer (``FILL_DEPTH`` lines).
``fill_ready`` is low during reset and in a cycle that begins with
``FILL_DEPTH`` fills accepted and not yet written. Fills are written in the
order they were accepted.

A fill takes two consecutive TAG slots. The block reserves them one cycle
ahead: ``lkp_ready`` is held low in the cycle before the first slot (the
reserve cycle) and in the first slot, so that no lookup accepted without
back-pressure ever waits for a fill. A fill's reserve cycle is the cycle after
its transfer, or the cycle after the previous fill's second slot if that is
later, and its two slots follow at once. After each fill, the TAG slot that
follows goes to the oldest waiting lookup, if the issue rule (Back-pressure)
lets its tag read go. A stream of fills therefore leaves one lookup slot in
three, and a stream of lookups never holds a waiting fill back.

In its first slot the fill reads the set's tags like a lookup. In COMPARE it
picks the way:

1. a valid way with the same tag, which is overwritten, so a line is never held
   twice;
2. otherwise the lowest-numbered invalid way;
3. otherwise the pseudo-LRU victim.

At the edge that ends the fill's COMPARE cycle the tag row, the eight op
macros and the immediate macro of that way are written, the way's valid bit is
set and the way becomes the most recently used. A lookup whose TAG cycle comes
after that edge sees the line; one whose TAG cycle comes before it does not.
Lookups never search the fill buffer.

Pseudo-LRU
~~~~~~~~~~

Each set has a 7-bit tree ``b[6:0]``. The victim way ``w`` has ``w[2] = b[0]``,
``w[1] = b[1 + w[2]]`` and ``w[0] = b[3 + 2*w[2] + w[1]]``. Using way ``w``
sets ``b[0] = !w[2]``, ``b[1 + w[2]] = !w[1]`` and ``b[3 + 2*w[2] + w[1]] =
!w[0]``, and leaves the other bits. Reset clears every tree, so the first
victim is way 0. Hits and fills in COMPARE update the tree in TAG-slot order.

Meetings of requests
--------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lookup and fill of one line in one set
     - The fill is visible to a lookup whose TAG cycle follows the fill's
       write edge. Since both take TAG slots one at a time, the outcome follows
       the slot order exactly.
   * - Lookup hit and fill replacing that way
     - The lookup's line was read in its own DATA cycle, which ends before or
       at the fill's write edge, so it delivers the old line.
   * - Two fills of one line
     - The second finds the first's way valid with the same tag and
       overwrites it. The line is held once.
   * - Fill and flash invalidate
     - Every fill in the buffer, in TAG or in COMPARE at the invalidate edge
       is cancelled, and a fill transferred at that edge is discarded. No
       valid bit is set by a cancelled fill. A fill whose write edge came
       earlier is cleared by the invalidate like every other line.
   * - Lookup and flash invalidate
     - A lookup in COMPARE at the invalidate edge uses the valid bits from
       before it. A lookup whose COMPARE cycle follows the edge misses.
   * - ``lkp_flush`` in each stage
     - As Flush above. The lookup buffer, TAG, COMPARE, DATA, SCAN and the
       queue are emptied. A fill in TAG or COMPARE goes on.
   * - ``lkp_flush`` and a miss response in one cycle
     - Both apply. The flush also empties DATA, SCAN and the queue, and a
       lookup transferred at that edge is discarded, as after any miss.
   * - Back-pressure at each stage
     - No line moves out of SCAN while the queue is full. Lines in COMPARE and
       DATA always advance, because their tag reads were issued only with room
       for them. A fill goes ahead while rename back-pressures.
   * - Two APB accesses
     - APB allows one at a time. An access is performed once, at one ``clk``
       edge.
   * - APB access and lookups or fills
     - Lookups, fills and responses at or before the edge that performs a write
       of CTRL or INVALIDATE see the old value. The order relative to
       traffic near the access is otherwise free, because the edge depends on
       the crossing.
   * - Write of CTRL bit 0 and lookups
     - A lookup in COMPARE at the edge that performs the write uses the old
       value of bit 0, and one whose COMPARE cycle follows that edge uses the
       new one.
   * - Write of CTRL bit 3 and events
     - An event that happens at or before the edge that performs the write
       follows the old value of the bit, and a later event the new one. An
       event registered before the bit was set is counted (Counter freeze).
   * - Write of CTRL bit 3 and a counter write
     - They are performed at different edges. The counter takes the written
       value whether or not the bit is set, and keeps it while the bit is set.
   * - Write of CTRL bits 2:1 and lines in flight
     - A line whose hit-response cycle ends at or before the edge that
       performs the write keeps the old value, even while it is still in
       SCAN or the queue. Later lines take the new value (Defeature bits).

Reset
-----

``rst_n`` alone resets the core side: the lookup buffer, pipeline, fill
buffer and output queue are emptied, and the valid bits, pseudo-LRU trees,
counters and CTRL are cleared. The macros keep their contents, which is
harmless because every line is invalid. ``lkp_ready``, ``fill_ready`` and
``ren_valid`` are flops cleared at the first edge that samples ``rst_n`` low.
``lkp_ready`` and ``fill_ready`` are set again at the first edge that samples
it high, and ``ren_valid`` rises with the first line delivered after the
reset. A handshake that completes at that first reset edge is void on both
sides, because the neighbours share the reset. A lookup or fill offered in
the first cycle after ``rst_n`` rises is accepted at the next edge at which
its ready is high.

``apb_rst_n`` alone resets the APB side of the register crossing. The cache,
CTRL and the counters are not affected. An access interrupted by an APB reset
may or may not be performed. After an APB reset the slave waits three
``apb_clk`` cycles and then for the acknowledge to be low before it raises
the next request, because the acknowledge of a request dropped by the reset
may still be on its way back.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - ``0x000``
     - ID
     - RO
     - ``0x554F4302``
     - Block identifier in bits 31:8 and revision in bits 7:0 (Revisions:
       ``0x554F4301`` up to release 1.2)
   * - ``0x004``
     - CTRL
     - RW
     - 0
     - Bit 0 LOOKUP_DISABLE: every lookup whose COMPARE cycle follows the
       edge that performs a write setting it misses, until it is cleared
       (Meetings of requests). Bit 1
       MOVE_ELIM_DISABLE and bit 2 ZERO_IDIOM_DISABLE (release 1.1 on): no
       move is eliminated, or no zero idiom is tagged, in a line whose
       hit-response cycle ends after the edge that performs the write
       (Defeature bits). Bit 3 COUNT_FREEZE (release 1.3 on): no event
       that happens after the edge that performs a write setting it enters
       the counters until it is cleared (Counter freeze). Bits 31:4 read as
       zero
   * - ``0x008``
     - INVALIDATE
     - WO
     - 0
     - Writing 1 to bit 0 clears every valid bit and cancels every fill in
       one cycle. Reads as zero
   * - ``0x010``
     - RSP_COUNT
     - RW
     - 0
     - Responses presented
   * - ``0x014``
     - HIT_COUNT
     - RW
     - 0
     - Hit responses
   * - ``0x018``
     - FILL_COUNT
     - RW
     - 0
     - Fills written (valid bit set)
   * - ``0x01C``
     - EVICT_COUNT
     - RW
     - 0
     - Fills written over a valid line with another tag
   * - ``0x020``
     - FLUSH_COUNT
     - RW
     - 0
     - Edges with ``lkp_flush`` high
   * - ``0x024``
     - LINE_COUNT
     - RW
     - 0
     - Lines transferred to rename
   * - ``0x028``
     - OP_COUNT
     - RW
     - 0
     - Ops transferred to rename (``ren_last`` + 1 per line)

Counters are 32 bits and wrap. An event is counted at the edge after the one
at which it happens. An event at an edge that samples ``rst_n`` low is not
counted. A write loads the written value, and an event counted at the edge
that performs the write is lost. Writes to ID are ignored with an OKAY
response. An access to any other offset ends with ``apb_pslverr`` = 1 and
no effect, and reads return zero.

APB crossing
~~~~~~~~~~~~

Registers live in the ``clk`` domain. Three levels cross between the clocks,
each through a two-flop synchronizer: the request and the open level into
``clk``, and the acknowledge back. The open level is high from the ``apb_clk``
edge that ends the setup phase until the access completes. The request rises
at the same edge when the crossing is idle, and otherwise once the previous
acknowledge has fallen and the wait after an APB reset (Reset) has passed.
The ``clk`` side performs the access at one edge, holds the read data and the
response, and raises the acknowledge. The APB side then completes the access
with ``apb_pready`` = 1 and drops the request and the open level, and the
``clk`` side drops the acknowledge once it sees the request low. An access
spaced as in Defeature bits takes the setup cycle and four access cycles, and
the next one waits for the acknowledge to fall.

A core reset is seen by every APB access that it meets:

* While ``rst_n`` is low, the ``clk`` side answers a request with an error and
  performs nothing.
* The reset also sets a flag, which is cleared at the first edge that finds
  the synchronized request and open level both low, and no earlier than the
  third edge that samples ``rst_n`` high, so that a level still inside its
  synchronizer is not mistaken for an idle one. A request that finds the flag
  set is answered with an error and not performed. This catches a core reset
  too short for ``apb_clk`` to sample, and one that ends while the request is
  still held back.

Whether a core reset reaches an access depends on the ``clk`` edges that
sample ``rst_n`` low, counted from the ``apb_clk`` edge that ends the setup
phase. c1 is the first ``clk`` edge after it and c0 the last one at or before
it, with an edge at the same instant taken as in Defeature bits. P is the
edge that performs the access, which Defeature bits counts: the third or
fourth edge after the end of the setup phase for a spaced access, and a later
one that the ports do not show for an earlier access.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``rst_n`` sampled low
     - Outcome of the access
   * - At any edge from c1 to P
     - Ends with ``apb_pslverr`` = 1 and is not performed
   * - At c0 and at no later edge
     - Either ends so, or is performed after the reset and ends OKAY,
       because a synchronizer's first stage may resolve the new level one
       edge late
   * - Only before c0
     - Not affected
   * - Only after P
     - Performed before the reset, and ends OKAY. The reset clears its
       effect like other register state, and a read returns the value read
       before the reset

So a write whose access phase overlaps a core reset never survives it, and a
read whose access phase overlaps one returns either an error or a value read
before the reset.

A write of INVALIDATE clears the valid bits at the edge after the one that
performs the write.
