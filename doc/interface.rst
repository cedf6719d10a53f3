FLORES-UDP interface
====================

This manual gives what is seen at the ports and in the architectural
registers of ``flores_udp``, cycle by cycle, fully enough to verify the block
from. Cycle 0 is the cycle in which an issue is at the pins with
``iss_valid`` high. A value that is "in cycle n" is stable at the pins for the
whole of cycle n and is sampled on the rising edge of ``clk`` that ends it.

Ports
-----

Every port but ``tck``, ``trst_n``, ``rst_n`` and the TAP pins is synchronous
to the rising edge of ``clk``. Every input is registered within one stage of
its pin and every output is driven from a register, or from a register through
one gate (a clamp, or the TAP reset on ``tap_tdo``).

.. list-table:: Issue and operand interface (north edge)
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns; 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous active-low reset, synchronized by two flops
   * - ``iss_valid``
     - in
     - 1
     - an operation is present
   * - ``iss_warp``
     - in
     - 4
     - warp, 0 to 15
   * - ``iss_opcode``
     - in
     - 5
     - operation (table below)
   * - ``iss_dst``
     - in
     - 5
     - destination pair, 0 to 31
   * - ``iss_dst_mask``
     - in
     - 2
     - halves written: bit 0 the low register, bit 1 the high register
   * - ``iss_src_a``
     - in
     - 5
     - source pair A; for a bulk copy, bits 4:2 select the group of four pairs
   * - ``iss_src_b``
     - in
     - 5
     - source pair B
   * - ``iss_imm``
     - in
     - 32
     - immediate; descriptor index for a bulk copy; bits for a configuration
       packet
   * - ``iss_tag``
     - in
     - 8
     - returned with an operand read
   * - ``iss_credit``
     - out
     - 1
     - one copy slot freed, one pulse per cycle
   * - ``opnd_valid``
     - out
     - 1
     - operand data present
   * - ``opnd_warp``
     - out
     - 4
     - warp of the operand read
   * - ``opnd_tag``
     - out
     - 8
     - tag of the operand read
   * - ``opnd_data``
     - out
     - 128
     - pair A in bits 63:0 and pair B in bits 127:64, or the status word

.. list-table:: Request ports (east edge), fill port (west edge)
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``req0_valid``, ``req1_valid``
     - out
     - 1
     - a request is offered
   * - ``req0_data``, ``req1_data``
     - out
     - 112
     - the request (layout below)
   * - ``req0_ready``, ``req1_ready``
     - in
     - 1
     - the receiver takes the request in this cycle
   * - ``fill_valid``
     - in
     - 1
     - a descriptor beat is offered
   * - ``fill_index``
     - in
     - 6
     - descriptor, 0 to 63
   * - ``fill_half``
     - in
     - 1
     - 0 for bits 255:0 of the descriptor, 1 for bits 511:256
   * - ``fill_data``
     - in
     - 256
     - the half descriptor
   * - ``fill_ready``
     - out
     - 1
     - the beat is taken in this cycle

.. list-table:: Test access (south edge)
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``tck``
     - in
     - 1
     - test clock, 50 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - asynchronous active-low TAP reset (section Resets)
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - IEEE 1149.1 mode select and data in, sampled on the rising edge of
       ``tck``
   * - ``tap_tdo``
     - out
     - 1
     - IEEE 1149.1 data out, changes on the falling edge of ``tck``; 0
       outside Shift-IR and Shift-DR, since the pin has no high-impedance
       state
   * - ``test_mode``
     - in
     - 1
     - scan test; static in every mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30
     - scan chains: bits 9:0 in the always-on domain, bits 29:10 in
       ``udp_copy``

Valid/ready ports follow the usual rule. A transfer happens in a cycle in
which valid and ready are both high. An offered request stays on
``reqN_data`` unchanged, with ``reqN_valid`` high, until it is taken. A fill
beat is taken only in a cycle with ``fill_ready`` high, and ``fill_valid``
may be withdrawn at any time before it is taken. ``fill_ready`` does not
depend on ``fill_valid`` in the same cycle, and ``reqN_valid`` does not depend
on ``reqN_ready`` in the same cycle.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - code
     - name
     - result (A and B are the 64-bit source pairs, I the immediate)
   * - 0
     - ``NOP``
     - none
   * - 1
     - ``ADD``
     - A + B, modulo 2^64
   * - 2
     - ``SUB``
     - A - B, modulo 2^64
   * - 3
     - ``ADDI``
     - A + I sign-extended to 64 bits
   * - 4
     - ``AND``
     - A and B
   * - 5
     - ``OR``
     - A or B
   * - 6
     - ``XOR``
     - A xor B
   * - 7
     - ``SHL``
     - A shifted left by B[5:0]
   * - 8
     - ``SHR``
     - A shifted right by B[5:0], zeros in
   * - 9
     - ``SRA``
     - A shifted right by B[5:0], sign in
   * - 10
     - ``SLT``
     - 1 if A < B as signed 64-bit numbers, else 0
   * - 11
     - ``SLTU``
     - 1 if A < B as unsigned numbers, else 0
   * - 12
     - ``SEQ``
     - 1 if A = B, else 0
   * - 13
     - ``MOVI``
     - {I, I}: the immediate in both halves
   * - 14
     - ``MUL``
     - A[31:0] x B[31:0], unsigned, 64-bit product
   * - 15
     - ``MULS``
     - A[31:0] x B[31:0], signed, 64-bit product
   * - 16
     - ``OPRD``
     - operand read: returns A and B on ``opnd_data``
   * - 17
     - ``COPY``
     - bulk copy with descriptor I[5:0] and the operand group at A
   * - 18
     - ``CONFIG``
     - configuration packet (bits of I below)
   * - 19
     - ``RDSTAT``
     - returns the status word on ``opnd_data``

Codes 20 to 31 are treated as ``NOP``. Operations 1 to 15 write their result
to pair ``iss_dst`` of warp ``iss_warp``, each 32-bit half only where its bit
of ``iss_dst_mask`` is set. A mask of 0 writes nothing. The register file holds
registers R0 to R63 of each warp, with R(2p) in bits 31:0 of pair p and R(2p+1)
in bits 63:32. Operations 16 to 19 write no register.

Uniform pipe latencies
~~~~~~~~~~~~~~~~~~~~~~

An operation issued in cycle t reads, for each 32-bit half of each source
pair, the value written by the newest earlier operation X that writes that
half and is finished, or the register file's content if there is none.

* An operation with code 1 to 13 is finished for every operation issued at
  least one cycle after it.
* ``MUL`` and ``MULS`` are finished for every operation issued at least four
  cycles after them. An operation issued one to three cycles after a multiply
  reads the value that the half had without it.

The scheduler keeps these latencies. Writes reach the register file in issue
order, so the final content of a register is that of its last writer.

An operand read (``OPRD``) or a status read (``RDSTAT``) issued in cycle t has
``opnd_valid`` high in cycle t + 4 for exactly one cycle, with ``opnd_warp``
and ``opnd_tag`` from the issue. Pair A of ``OPRD`` is in bits 63:0 and pair B
in bits 127:64, read by the rule above. ``opnd_valid`` is low in every other
cycle, and ``opnd_warp``, ``opnd_tag`` and ``opnd_data`` are then 0.

The register file is not reset. A half that was never written reads as an
unknown value, and the scheduler never reads one.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - isolation bit
   * - 1
     - ``tc_reset`` bit
   * - 2
     - copy-engine clock bit
   * - 3
     - descriptor error, sticky
   * - 7:4
     - credit counter
   * - 127:8
     - 0

The status word is taken in cycle 1 of the ``RDSTAT``. It shows every
``CONFIG`` issued before the ``RDSTAT``, including one issued in the cycle
before it, and none issued after it. A rejected ``COPY`` reaches the error bit
eight cycles after its issue, not counting cycles in which the clock bit is 0,
so an ``RDSTAT`` issued eight or more such cycles after the copy sees it.

Configuration packet
--------------------

A ``CONFIG`` operation changes the always-on configuration bits at the end of
its cycle 1. The new values act from cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - I bit
     - action
   * - 0
     - set the isolation bit
   * - 1
     - clear the isolation bit
   * - 2
     - set the ``tc_reset`` bit
   * - 3
     - clear the ``tc_reset`` bit
   * - 4
     - set the copy-engine clock bit
   * - 5
     - clear the copy-engine clock bit
   * - 6
     - clear the descriptor error
   * - 31:7
     - ignored

A bit whose set and clear are both 1 in one packet keeps its value. After
``rst_n`` the isolation and ``tc_reset`` bits are 1, the clock bit and the
error are 0, and the credit counter is 0.

While the isolation bit is 1, and also while the clock bit is 0, every signal
from ``udp_copy`` to the always-on logic is held at its clamp value, so no
request, credit return or fill acceptance comes from it. Isolation does not
stop the walkers, so with the clock running the requests, credit returns and
descriptor errors of copies in flight are lost behind the clamps, and a box
can resume in its middle when isolation clears. Isolation is therefore set
only while the scheduler holds all eight credits, or else ``tc_reset`` is set
before isolation is cleared. A stopped copy engine
holds its outputs, and the clamps keep a held request from being taken again. While the ``tc_reset`` bit is 1 ``udp_copy`` is held
in synchronous reset, provided its clock runs. While the clock bit is 0 the
copy-engine clock is stopped. It stops one cycle after the bit clears, so every
``COPY`` issued before the ``CONFIG`` and every fill beat taken before it still
reach ``udp_copy``. The scheduler issues no ``COPY`` from the ``CONFIG`` that
clears the bit until the one that sets it again. A copy
engine stopped in mid-traffic resumes where it stopped when the bit is set
again. ``test_mode`` forces isolation off and the
copy-engine clock on.

Bulk copy
---------

A ``COPY`` issued in cycle t reads the group of pairs 4g to 4g + 3 of its warp
(g = ``iss_src_a[4:2]``) by the same rule as any operand, and descriptor
``iss_imm[5:0]``. The eight 32-bit words of the group are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - word
     - content
   * - 0
     - shared-memory byte address S of the box (bits 17:0 used)
   * - 1
     - barrier byte address (bits 17:3 used)
   * - 2 to 6
     - coordinates c0 to c4, signed, in elements
   * - 7
     - bits 1:0 the operation passed to the requests; bits 31:2 ignored

Word k is bits 31:0 (k even) or 63:32 (k odd) of pair 4g + k/2.

Descriptor layout
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63:0
     - base byte address; bits 3:0 are taken as 0
   * - 95:64
     - dim0, tensor extent of dimension 0 in elements, unsigned
   * - 127:96 to 223:192
     - dim1 to dim4
   * - 255:224
     - ignored
   * - 291:256
     - stride1, in 16-byte units, unsigned
   * - 327:292, 363:328, 399:364
     - stride2, stride3, stride4
   * - 406:400
     - box0 - 1, elements in a box row (1 to 128)
   * - 414:407 to 438:431
     - box1 - 1 to box4 - 1 (1 to 256 each)
   * - 440:439
     - element size e = 2^k bytes, k = 0 to 3
   * - 441
     - ``swizzle_off``: 1 sends the shared-memory address unswizzled
   * - 511:442
     - ignored, written as 0

Bit 441 is defined from release 1.2. Release 1.1 ignores it and swizzles
every box, so a descriptor with bit 441 at 0 gives the same requests in both
releases. Software written for release 1.1 that leaves bit 441 at 1 gets
unswizzled addresses from release 1.2, so it must clear the bit. The bit
arrives as ``fill_data[185]`` of the beat with ``fill_half`` at 1.

Requests of a box
~~~~~~~~~~~~~~~~~

A box has box1 x box2 x box3 x box4 rows. Row (i1, i2, i3, i4) has the linear
index r = i1 + box1 (i2 + box2 (i3 + box3 i4)), and rows are issued in order of
r, so i1 steps fastest. Each row is one request of up to 128 bytes:

* global address G = base + c0 e + sum over d = 1..4 of (c_d + i_d) x 16
  stride_d, modulo 2^64, of which bits 56:0 are sent;
* shared-memory address T = S + 128 r, modulo 2^18, of which bits 17:4 are
  sent. With ``swizzle_off`` at 0 bits 6:4 of T are first replaced by
  T[6:4] xor T[9:7] (the swizzle), and with ``swizzle_off`` at 1 they are
  sent as they are;
* the row is out of bounds if, for any d = 1..4, c_d + i_d < 0 or
  c_d + i_d >= dim_d (signed, exact arithmetic);
* in dimension 0, element j of the row (0 <= j < box0) is in bounds if
  0 <= c0 + j < dim0; lo = the first such j and hi = one past the last;
* ``empty`` is 1 if the row is out of bounds, if no element is in bounds, or
  if lo e >= 128; then ``first`` and ``last`` are 0. Otherwise ``first`` = lo e and ``last`` =
  min(hi e, 128) - 1, the first and last byte of the 128-byte window at G that
  hold in-bounds elements.

A byte of the window outside [``first``, ``last``] is not copied, and the
receiver fills its place in shared memory with zeros. Bytes of the window at
or above box0 x e do not belong to the box.

Request layout
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - bits
     - field
     - content
   * - 56:0
     - ``gaddr``
     - G[56:0]
   * - 70:57
     - ``smem``
     - T[17:4], swizzled when ``swizzle_off`` is 0
   * - 77:71
     - ``first``
     - first in-bounds byte of the window
   * - 84:78
     - ``last``
     - last in-bounds byte of the window
   * - 85
     - ``empty``
     - no byte of the window is copied
   * - 100:86
     - ``barrier``
     - barrier address bits 17:3
   * - 102:101
     - ``op``
     - word 7 bits 1:0 of the copy
   * - 106:103
     - ``warp``
     - warp of the copy
   * - 109:107
     - ``walker``
     - walker that issued the request
   * - 110
     - ``first_row``
     - 1 on the box's first request
   * - 111
     - ``last_row``
     - 1 on the box's last request

Walkers, ports and order
~~~~~~~~~~~~~~~~~~~~~~~~

The block has four walkers. Walkers 0 and 2 issue only on port 0, and walkers 1
and 3 only on port 1. Each walker holds an active box and one pending box, and
issues at most one request every other cycle. A copy is given to a walker that
holds no box, else to one with a free pending slot, lowest number first in each
case. All requests of a box leave on one port, in order of r, so the
``last_row`` request of a box is never taken before an earlier request of that
box. Requests of different boxes on one port may interleave, and their order
is free. A receiver that counts a box's requests to its ``last_row`` flag
sees the whole box.

A bulk copy issued in cycle t, with a valid descriptor, walkers idle and
``reqN_ready`` high, has its first request at the pins in cycle t + 11
(``first_request_cycles`` = 11). The specification's limit is 14.

With every walker busy and both ports ready, the block offers a request on
each port in every cycle: 2 x 128 bytes x 850 MHz, 217.6 GB/s.

A walker offers no request in the cycle after one of its requests is taken,
so the ready of its queue in the arbiter is used only every other cycle. A
walker's stepping state after a box's last request is not architectural,
because every new box loads it again. The ``walk_data`` clamps only keep the
always-on inputs defined while VDD_TC is off: the arbiter reads ``walk_data``
only with ``walk_valid`` high, and that clamp closes on the same enable.

A bulk copy whose descriptor is not valid issues no request, returns its
credit and sets the sticky descriptor error.

Credits
-------

The scheduler holds one credit for each walker slot, eight in all, and issues
a ``COPY`` only against a credit. ``udp_copy`` returns a credit when a
walker's box has had its last request taken by the arbiter, and when it
rejects a copy. Returns are counted in an always-on credit counter. In each
cycle in which the counter is not zero it gives up one credit, and
``iss_credit`` is high in the cycle after that cycle. The counter is cleared while the
``tc_reset`` bit is 1 and ignores returns then. In the cycle after the
``tc_reset`` bit is cleared by a ``CONFIG``, it is loaded with 8, so after a
``CONFIG`` in cycle k that clears ``tc_reset`` the eight pulses are in cycles
k + 4 to k + 11.

The scheduler's count is zero from the ``CONFIG`` that sets ``tc_reset``, and
it ignores ``iss_credit`` from that packet until the ``CONFIG`` that clears
``tc_reset``. The clearing packet must come at least eight cycles after the
setting one, with the copy-engine clock bit 1 in at least four of the cycles
between the two packets, so
that every return in flight has reached the counter and been dropped and
``udp_copy`` has been reset. After ``rst_n`` the scheduler's count is zero.

A ``tc_reset`` in mid-traffic aborts every box in ``udp_copy``. Requests that
are already in the arbiter leave on their ports, and nothing more of those
boxes follows. A ``COPY`` with an invalid descriptor issued up to four cycles
before a ``CONFIG`` that sets ``tc_reset`` may or may not set the descriptor
error, and the credit it would return is dropped with the others. The same
holds for one issued up to four cycles before a ``CONFIG`` that clears the
clock bit, when ``tc_reset`` is set before the clock bit returns, because that
copy is still inside ``udp_copy`` when its clock stops and the reset then
discards it.

Descriptor table and fill
-------------------------

Each descriptor has a valid bit and two half-written bits, updated in the
cycle in which a fill beat is taken:

* a beat whose other half is not marked written clears the valid bit and marks
  its half written;
* a beat whose other half is marked written sets the valid bit and clears both
  marks.

``tc_reset`` clears every valid bit and mark. Every ``COPY`` reads its own
descriptor, and nothing read for one copy is used by another. A descriptor read of a copy uses
every beat taken up to and including the copy's issue cycle. Beats still waiting
in the fill buffer are forwarded to the read, the newest first, so a copy issued
in or after the cycle in which the second beat of a refill was taken uses the
new descriptor, a copy issued from the first beat's cycle up to the cycle before
the second beat is rejected, and a copy issued before the first beat uses the
old descriptor whole.

``swizzle_off`` follows this rule like every other field, and holds for every
request of its box, pending slots included. After a ``tc_reset`` it is taken
from the high half filled again.

With no lookups, the fill port takes a beat in every cycle. Its rate is
specified only when no ``COPY`` was issued in the previous eight cycles.
``fill_ready`` is low while ``rst_n`` acts, while the isolation bit or the
``tc_reset`` bit is 1, and while the clock bit is 0, and may be high in the
first cycle after the last of these ends. A fill beat taken in that cycle is
written.

Resets
------

For ``rst_n``, cycle a is the first cycle in which it is low at the pin and
cycle r the first in which it is high again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n``
     - Passes a two-flop synchronizer in both directions and acts from cycle
       a + 2 to cycle r + 1. It resets the always-on logic: the pipe, the
       configuration (isolation and ``tc_reset`` on, clock bit off), the
       credit counter, the arbiter and port buffers, the operand output, and
       the BIST controller. Results of operations issued up to cycle a - 4
       are written and later ones are not. Ports accept nothing while it
       acts, and the request ports, ``iss_credit`` and ``opnd_*`` are idle
       from cycle a + 3. The first issue is taken in cycle r + 2. It does not
       reset the TAP. It leaves ``udp_copy`` stopped as it was, because the
       copy-engine clock stops with the clock bit before the reset reaches
       it. Steps 2 to 5 of the power-up sequence restart it and fill the
       descriptors again.
   * - ``trst_n``
     - Returns the TAP to Test-Logic-Reset, with IDCODE selected, the
       BIST_CTRL run bit cleared and ``tap_tdo`` at 0, as soon as it is low,
       with ``tck`` running or stopped, and holds it there. The other BIST_CTRL
       bits are cleared on the first ``tck`` edge, so a run whose start is
       already on its way into the ``clk`` domain keeps its mask. No ``tck``
       edge updates a TAP register while it is low. Its
       release passes a two-flop synchronizer on ``tck``, so the TAP stays in
       Test-Logic-Reset on the first two ``tck`` edges after it rises,
       whatever ``tap_tms`` is, and the third edge is the first to follow
       ``tap_tms``. It aborts nothing in the ``clk`` domain: a BIST run in
       progress finishes.
   * - ``tc_reset``
     - Resets ``udp_copy``: walkers, start-address unit, fill buffer, valid
       bits. Requests already in the arbiter still leave. ``fill_ready`` is
       low while it is on.

Power-down and power-up
-----------------------

To remove VDD_TC:

#. wait until all eight credits are held, so no copy is in flight;
#. ``CONFIG`` set isolation;
#. ``CONFIG`` set ``tc_reset``; the scheduler's count is now zero;
#. ``CONFIG`` clear the clock bit;
#. the regulator removes the rail.

To restore it:

#. the regulator brings the rail up;
#. ``CONFIG`` set the clock bit, and wait at least four cycles, so that the
   reset is clocked with isolation on;
#. ``CONFIG`` clear isolation;
#. ``CONFIG`` clear ``tc_reset``; eight ``iss_credit`` pulses follow;
#. fill the descriptors again; descriptor contents are lost when the rail is
   off.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - code
     - instruction
     - length
     - data register
   * - 0001
     - ``IDCODE``
     - 32
     - 0x0FD00001; selected after Test-Logic-Reset
   * - 1000
     - ``BIST_CTRL``
     - 13
     - bit 0 run, bits 10:1 macro mask, bit 11 algorithm, bit 12 copy-engine
       test; Capture-DR captures its current value
   * - 1001
     - ``BIST_STATUS``
     - 11
     - bit 0 done, bits 10:1 fail (read only)
   * - 1111
     - ``BYPASS``
     - 1
     - bypass; every other code also selects it

Mask and fail bit k (0 to 9) stand for the macros in this order: register-file
copy A banks 0 to 3 (k = 0 to 3), copy B banks 0 to 3 (k = 4 to 7), and
descriptor macros low and high (k = 8 and 9). Algorithm 0 is March C-
(up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) and algorithm 1 is
MATS+ (up w0; up r0 w1; down r1 w0). Each macro is tested over its own rows
with all-0 and all-1 words.

MBIST
~~~~~

A run starts on a rising edge of BIST_CTRL's run bit, seen through a
two-flop synchronizer in the ``clk`` domain. The mask, algorithm and test bits
must be stable while the run bit is 1 and are captured at the start. A run bit
that is 1 when ``rst_n`` is released starts nothing: the bit must fall and
rise again. At the start, done is cleared. At the end the fail bits are
captured and done is set, and both hold until the next start. Done reaches
BIST_STATUS through a two-flop synchronizer, and fail is read only once done is
seen. A fail bit is 1 for a masked macro that failed, and 0 for a macro not in
the mask. The scheduler issues nothing during a run, and the register file
content is lost.

The descriptor macros are tested only with the copy-engine test bit set. That
bit may be set only with VDD_TC up and the ``tc_reset`` and isolation bits
on. A run with it:

#. turns the copy-engine clock on for four cycles with ``udp_copy`` in reset
   and every clamp closed;
#. releases the reset of the descriptor collars only, keeping the rest of
   ``udp_copy`` in reset, and opens the clamps of the two fail bits;
#. runs the algorithm, captures all ten fail bits, and then closes the clamps
   and returns the clock, reset and isolation to the configuration bits.

The override is held in a ``clk`` flop that ``rst_n`` clears and only a run
start sets, so ``trst_n`` and a parked ``tck`` cannot change it. A run without
the test bit reports fail for a descriptor macro in its mask. After a run that
tested them, every descriptor is invalid, and the credit counter is not
reloaded.

Scan
----

Thirty chains of at most 400 flops each. Chains 0 to 9 hold only always-on
flops and chains 10 to 29 only ``udp_copy`` flops. The TAP flops that
``trst_n`` resets are on no chain. ``test_mode`` high selects
``clk`` for the TAP flops, forces isolation off and runs the copy-engine clock.
``scan_en`` high shifts. Scan cells are mux-D flops with an inverting output,
so the data of each chain may arrive inverted; the chain order is written with
the netlist.
