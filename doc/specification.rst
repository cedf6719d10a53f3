FLORES-UDP specification
========================

FLORES-UDP is the uniform datapath and tensor-copy address engine of one
streaming multiprocessor. It takes one decoded uniform operation per cycle from
the warp scheduler, executes it on a 64-bit uniform pipe with full bypass,
returns uniform operands to the vector operand collectors, and turns bulk-copy
operations into 128-byte copy requests on two request ports. The copy engine
sits on the switched rail VDD_TC. The block is built in ASAP7 for 850 MHz
(1.176 ns) at the SS corner (0.63 V, 100 C). The chip carries 144 copies.

What is seen at the ports, the operation codes, the request and descriptor
layouts, the credit protocol and the reset and power sequences are given in
the FLORES-UDP interface manual. This manual gives the structure, the timing
plan, the floorplan, the power plan and the test plan.

Levels and domains
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - level
     - module
     - rail
     - contents
   * - top
     - ``flores_udp``
     - VDD
     - issue stage, uniform register file, uniform pipe, operand output,
       configuration, credit counter, arbiter and request ports, isolation
       clamps, fill input stage, TAP and MBIST controller
   * - partition
     - ``udp_copy``
     - VDD_TC
     - descriptor table and fill buffer, start-address unit, four walkers,
       descriptor MBIST collars

VSS is shared. ``udp_copy`` is hardened on its own and placed in the top as a
block. The number of walkers is the parameter ``NUM_WALKERS`` of ``udp_copy``,
fixed at 4. Three walkers carry at most 1.5 requests a cycle and cannot fill
both ports, and five would need a sixth walker slot on one port to keep each
box's requests in order, for no gain in bandwidth.

Module list
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module
     - function
   * - ``flores_udp``
     - top level
   * - ``udp_issue``
     - issue register, decode, register-file read addresses
   * - ``udp_regfile``
     - eight register-file banks, read muxes
   * - ``udp_bypass``
     - operand registers and the 32-bit-half bypass
   * - ``udp_alu``
     - add, subtract, compare, shift, logic
   * - ``udp_multiplier``
     - 32 x 32 multiplier over E1 to E3
   * - ``udp_writeback``
     - E2, E3, W and W2 registers and the register-file write
   * - ``udp_operand_out``
     - operand output registers at the north edge
   * - ``udp_config``
     - configuration bits, descriptor error, copy-engine clock and reset
       control
   * - ``udp_credit``
     - credit counter and ``iss_credit``
   * - ``udp_arbiter``
     - walker queues and the two port arbiters
   * - ``udp_request_port``
     - two-entry output buffer of one request port
   * - ``udp_isolation``
     - the clamps on every signal from ``udp_copy``
   * - ``udp_fill_input``
     - fill input register at the west edge
   * - ``udp_tap``
     - IEEE 1149.1 TAP and its data registers
   * - ``udp_mbist``
     - March C- and MATS+ controller
   * - ``udp_rf_bank``
     - one ``fakeregfile_128x64`` with its BIST collar
   * - ``udp_copy``
     - copy-engine partition
   * - ``udp_desc_table``
     - descriptor macros, fill buffer, valid and half-written bits
   * - ``udp_desc_bank``
     - one ``fakeram7_64x256`` with its BIST collar
   * - ``udp_start_address``
     - start address, bounds and byte range
   * - ``udp_dispatch``
     - assignment of commands to walkers, rejection
   * - ``udp_walker``
     - one walker with its active and pending box
   * - ``udp_clock_gate``
     - clock gate wrapper (``ICGx1_ASAP7_75t_R``, placed in the top as ``ICGx2_ASAP7_75t_L``, and ``ICGx4_ASAP7_75t_L`` for the copy engine)
   * - ``udp_clock_mux``
     - test clock mux wrapper
   * - ``udp_sync``
     - two-flop synchronizer wrapper
   * - ``udp_clamp``
     - one isolation clamp, holding 0 or 1 (kit AND and OR gates)

Uniform datapath
----------------

Register file
~~~~~~~~~~~~~

The register file holds 16 warps of 64 registers of 32 bits as 512 pairs of 64
bits. Pair p of warp w is in bank p[1:0] at row {w, p[4:2]}. Each bank is a
``fakeregfile_128x64`` with one write and one read port. The four banks are
duplicated, so that copy A serves read port A and copy B read port B. Both
copies take every write, with the macro's bit mask selecting the 32-bit halves.
Copy A reads row {w, A[4:2]} in all four banks, so that one read gives either
source A (through a 4:1 mux on A[1:0]) or the four pairs of a bulk copy's
group. Copy B reads row {w, B[4:2]} in all four banks, muxed on B[1:0].

The macro returns the old word when a row is read on the edge that writes it.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - work
   * - 0
     -
     - issue at the pins
   * - 1
     - I
     - issue register, decode, read addresses to the macros; descriptor
       lookup register for a bulk copy
   * - 2
     - R
     - macro read data, bypass, operand registers
   * - 3
     - E1
     - ALU result; multiply partial products; operand output registers
       loaded; bulk-copy operands to ``udp_copy``
   * - 4
     - E2
     - E2 register; multiply sum
   * - 5
     - E3
     - E3 register; multiply final add
   * - 6
     - W
     - W register drives the register-file write, in both copies
   * - 7
     - W2
     - W2 register holds the previous write
   * - 4
     -
     - ``opnd_*`` at the pins

Every result moves with its pair and half mask through E2, E3 and W, so the
register file takes one write per cycle, in issue order. An ALU result is
carried from E1; a multiply result first appears in W.

Bypass
~~~~~~

At the end of R, each 32-bit half of each operand lane takes the newest
finished result that covers it: the E1 output, then the E2, E3, W and W2
registers, else the macro data. A multiply in E2 or E3 is not finished and is
skipped, so an operation then reads the next older source. The selects are
decoded in I from registered destination fields and masks, so the late E1 sum
meets only the last 2:1 mux ahead of the operand register. This gives the
fixed latencies: one cycle from an ALU operation, four from a multiply, and a
read five cycles after its producer finds the value in W2, because the macro
still returns the old word.

The bypass serves six lanes: A and B for ALU operations and operand reads,
and lanes 0 to 3 of a bulk copy's group. Lanes A and 0 share the copy-A
macro data.

Timing of the bypass loop
~~~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from the operand registers through the 64-bit adder and the
last bypass mux back to the operand registers. At the slow corner with 35 ps
uncertainty and 5% derate it has about 1,000 ps for clock-to-output (about 50
ps), the adder (a parallel-prefix adder of about six levels, about 250 ps
in LVT), the result select in E1 (about 60 ps), the bypass mux and its fanout
to six lanes (about 150 ps), and wire, with setup. SLVT is kept for this loop
and the operand output path, within the cap of 35% of instances.

Operand output
~~~~~~~~~~~~~~

The operand registers feed the operand output registers, which are placed at
the north edge, in E1. They drive ``opnd_*`` in cycle 4. The output budget of
765 ps leaves 411 ps for clock-to-output and wire to the pin, with the
uncertainty taken out of it.

Copy engine
-----------

First-request path
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - issue at the pins
   * - 1
     - I: lookup register (valid, index, warp) loaded
   * - 2
     - descriptor macros and valid bits read; fill buffer compared
   * - 3
     - descriptor register; bulk-copy operands registered in ``udp_copy``
   * - 4 to 6
     - start-address unit: multipliers, carry-save sum, final add, bounds
   * - 7
     - dispatch: the command is loaded into a walker
   * - 8
     - first request formed into the walker output register, its ``smem``
       swizzled unless ``swizzle_off`` is set
   * - 9
     - clamp, walker queue in the arbiter
   * - 10
     - port buffer
   * - 11
     - ``reqN_valid`` at the pins

The limit is 14, so three cycles are left for stages that timing may add.

Descriptor table
~~~~~~~~~~~~~~~~

The table holds 64 descriptors of 512 bits in two ``fakeram7_64x256``, bits
255:0 in the low macro and 511:256 in the high one. Both macros are read
together by a lookup. A fill beat waits in a two-entry fill buffer and is
written into its half's macro in a cycle without a lookup. Valid and
half-written bits are flops, updated when the beat is taken, and a lookup
takes a matching half from the fill buffer, the newest entry first, in place
of the macro's word.

The descriptor register takes every defined field of the merged word in the
cycle after the macro read, behind the descriptor clock gate, and ``swizzle_off`` (bit 441) is one
flop of it beside the element size. From there the fields travel with the
command. A later beat changes the macros and the fill buffer but no copy that
has already been looked up.

Start-address unit
~~~~~~~~~~~~~~~~~~

The unit forms base + c0 e + 16 (c1 stride1 + ... + c4 stride4) on four 32 x 36
signed-by-unsigned multipliers, split over two stages, a carry-save sum and a
64-bit final add, three cycles in all. In parallel it forms, for each
dimension d = 1..4, the in-bounds range [lo_d, hi_d) of box indices, clipped to
[0, box_d), and for dimension 0 the byte range ``first`` and ``last``. It
accepts one command per cycle.

Fields that the walkers take unchanged, the shared-memory address and
``swizzle_off`` among them, pass through the three stages beside the sum, in
registers behind each stage's clock gate (``stage1_swizzle_off``,
``stage2_swizzle_off`` and ``box_swizzle_off``). They reach dispatch in the
same cycle as the box's start address.

Walkers
~~~~~~~

Each walker holds its active box: a running global address per dimension,
the shared-memory row address, the four box indices with their in-bounds
ranges, the byte range and the request's fixed fields. A step of the box adds
one stride to the running address of the innermost dimension that has not
wrapped and copies it into the dimensions below, so each step is one 64-bit
add. A walker forms a request in one cycle, and takes the next step in the
cycle after, so it issues at most every other cycle. The pending box starts in
the cycle after the active box's last request is taken, without a bubble.

The pending slot keeps its own ``swizzle_off`` behind the pending clock gate,
with the other pending fields. The active box's bit is one of the fixed
fields behind the fixed-field clock gate, which opens only on activation and
loads the bit from the start-address unit for a new box and from the pending
slot for a promoted one. Because it is constant over the box, it is not kept
with the shared-memory row address, whose gate also opens on every step. The bit
masks T[9:7] ahead of the swizzle xor, which adds one gate on request bits
59:57 before the walker output register.

Arbiter and ports
~~~~~~~~~~~~~~~~~

Each walker's requests cross the clamps into a two-entry queue in the
arbiter, whose ready to the walker comes from a register. Port 0 serves the
queues of walkers 0 and 2, port 1 those of walkers 1 and 3, each round-robin.
Each port has a two-entry output buffer whose head drives ``reqN_data``, so
``reqN_ready`` only enables registers. Tying walkers to ports keeps each box in
order on one port, and two walkers of one request every other cycle fill a
port.

Isolation and power
-------------------

Every signal leaving ``udp_copy`` passes a clamp in the top level, built from
one kit gate behind ``udp_clamp`` and placed beside the partition pin. Clamps
hold 0, so valids, ready, rejects and fill acceptance are low, except the two
descriptor fail bits, which hold 1 so that an isolated collar reads as a
failure. All but the fail-bit clamps are closed while the isolation bit is 1
or the clock bit is 0, and forced open by ``test_mode``. The fail-bit clamps are open only while a descriptor
BIST run holds the override after its reset phase, or in ``test_mode``. The
``fill_ready`` clamp is also closed while the ``tc_reset`` bit is 1 and while
the synchronized ``rst_n`` is asserted, since the configuration flops take
their reset values only at the end of its first cycle.

The copy-engine clock comes from ``clk`` through a ``udp_clock_gate`` in the
top level whose enable is the clock bit, the BIST override, or ``test_mode``.
Signals from the top into ``udp_copy`` need no clamp, because an unpowered
input is never read by powered logic.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - clock
     - period
     - registers
   * - ``clk``
     - 1.176 ns; 10 ns in scan shift
     - every register but the TAP's, and the macros
   * - ``tck``
     - 20 ns
     - the TAP, through the test clock mux; asynchronous to ``clk``

Every reset but the TAP's is synchronous, because no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` is synchronized by two flops on ``clk``. IEEE
1149.1 asks for a TAP reset that acts with ``tck`` stopped, so the TAP's state
and instruction registers and the BIST_CTRL run bit use the kit's set-reset
flop (``DFFASRHQNx1``), which ``trst_n`` clears at once through
``udp_reset_sync``, and the same reset gates ``tap_tdo``. Only the release
passes the synchronizer's two flops on the TAP clock. The other BIST_CTRL bits
are cleared on the first ``tck`` edge in Test-Logic-Reset, because clearing
them at once could change the mask under a run start already in the run bit's
synchronizer. The 23 set-reset flops have no scan twin and stay off the
chains. The interface manual gives the behaviour at the pins (section
Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - mode
     - case analysis
     - clocks timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, isolation off
     - ``clk`` 1.176, ``tck`` 20
   * - ``tc_off``
     - as ``func``, isolation on, copy-engine clock bit off
     - ``clk`` 1.176, ``tck`` 20
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``clk`` 10
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - ``clk`` 1.176
   * - ``mbist``
     - ``test_mode`` = 0, BIST override on, isolation off
     - ``clk`` 1.176, ``tck`` 20

``udp_copy`` has all modes but ``tc_off``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - signal
     - scheme
     - note
   * - ``rst_n``
     - reset
     - two flops on ``clk``
   * - ``trst_n``
     - reset
     - asserted at once, released through two flops on ``tck``
   * - BIST_CTRL run bit
     - synchronizer
     - two flops on ``clk``; the edge detector is loaded from it during
       ``rst_n``
   * - BIST_CTRL mask, algorithm, test bit
     - qualified
     - stable while run is 1, captured at the start
   * - BIST done
     - synchronizer
     - two flops on ``tck``
   * - BIST fail bits
     - other
     - stable from the end of a run to the next start, read after done;
       the TAP samples them on its own state, so no synchronizer gates them
   * - TAP registers into ``scan_out[5]``
     - other
     - read only in scan shift, where the TAP runs on ``clk``
   * - walker-number bits of ``walk_data``
     - static
     - tied inside ``udp_copy``

Clock tree
~~~~~~~~~~

Each level's tree is built from BUFx4 to BUFx12 on M4 to M7. The clock pins
of the macros (``clk`` of the descriptor macros, ``wclk`` and ``rclk`` of the
register files) are taken off the net while the tree is built, because the
tree builder would clock them on a separate tree well ahead of the flops. Each
macro then gets a BUFx8 beside its pins, fed from the ungated net that brings
the pins nearest to the mean arrival at the flops.

The builder places its buffers on the tree's topology, and one that falls on
the partition or a macro ends on the nearest free row. A buffer whose loads
lie together more than 40 um from it is moved to their centre, so that the
distance is covered by a single wire with a single load. A branch whose
registers arrive more than 40 ps after the mean is then fed from a net up to
three levels higher in the same tree. Both levels do this, because sign-off
holds every register that a port reaches within 58.8 ps of their mean, and in
``udp_copy`` nearly every register is one through ``tc_reset``.

In the top, ``udp_copy`` is clocked through the copy-engine clock gate, whose
clock input is fed straight from the ``clk`` port. The partition's registers
sit their own insertion delay behind its pin, the middle of the shortest and
longest clock-tree path in its slow view (328 ps at SS). The top's register
tree therefore starts behind a chain of BUFx12 at its root, one buffer added
at a time until the mean arrival at the top's flops meets the partition's.
The fill registers' clock gate stands in the west strip, more than 100 um from
any net of the tree above the leaves. It is fed through a chain of BUFx8 of its
own from the ungated net, and with the buffer count, that bring the fill
registers 15 ps ahead of the mean arrival at FF. Every fill input then needs a
single delay cell for hold against the port reference, where a long leaf wire
put the registers after the mean at FF and two delay cells on each input, more
than the strip holds.

Hold cells from the kit's HB delay cells are then added with a 5 ps margin,
because hold inside the partition reads a few picoseconds worse in flat timing
than alone.

Interface budgets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - ports
     - external delay
     - inside the block
   * - ``iss_*``, ``opnd_*``
     - 765 ps
     - 411 ps, less 35 ps uncertainty: one register at the pin
   * - ``req*``
     - 470 ps
     - 706 ps
   * - ``fill_*``
     - 530 ps
     - 646 ps
   * - TAP
     - 8 ns
     - 12 ns of ``tck``

Delays count from the mean clock arrival at the registers. Every input is
registered in its first stage and every output leaves a register, so the
budgets bind only the wire and buffering between pin and register.

``udp_copy`` is timed with its own budget at each port: 40% of the period from
the top's register to its first register, and 40% of the period from its
output register to the top's, because both sides register every signal that
crosses except the descriptor lookup, which reaches the macro address in the
same cycle.

Floorplan
---------

The outline is a 2:1 rectangle at 54% starting utilization, counting every
standard cell of both levels and the ten macros.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - 8 x ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2,247
   * - 2 x ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 3,112
   * - standard cells of both levels as synthesized, scan flops counted
     - 9,551
   * - core at 54%
     - 27,589 (234.90 x 117.45 um)
   * - die, with a 1.08 um margin
     - 28,355 (237.06 x 119.61 um)

The outline was fixed from the first synthesis of the full-size RTL and frozen
with it. The rows and sites round the core to 54.04% of that netlist, and
later RTL changes leave the outline where it is.

The starting utilization is measured on the placed databases of both levels,
before the clock trees: the standard cells of both levels and the ten macros
over the top's core, with tap, filler and decap cells left out. The target is
given to two figures, so it is met by every figure that rounds to 54%, at
least 53.5% and below 54.5%. The collar stage flops added during closure take
it from 54.04% to 54.37% at placement. Cores that reach into the die's 1.08 um
margin gave 53.6% to 53.8%, but each overflowed at global route in the west
fill strip (record "Closure, tenth round"), so the core stays as frozen.

The requirements estimate about 50,000 placed cells. The synthesized design
has about 65,000 with four walkers (41,000 in ``udp_copy`` and 24,200 in the
top level, macros included), because each walker takes about 3,500 cells and
the four 32 x 36 multipliers of the start-address unit about 6,000 even with
Booth encoding. Placement adds its repair buffers (about 64,000 placed), and
the clock trees, hold cells for the 50 ps macro hold time and routing repair
bring the finished count to about 71,000 (46,072 and 24,829 in the first full
pass). Nothing is padded or cut to reach the estimate, and three walkers
cannot carry the peak workload.

The north band, about 42 um deep, holds the issue and operand output registers
along the edge and the eight register-file macros in four facing pairs (copy A
bank k mirrored beside copy B bank k, pins toward a shared channel). Banks 0
and 1 stand at the west end of the band and banks 2 and 3 at its east end, with
the uniform pipe and the north pins between them. Over a macro only M6 runs
east and west, so no wall may carry more than two banks' read data into the
pipe, and the grid over the macros uses M6 sparingly (see Power grid).

``udp_copy`` fills the region below, 209.95 x 74.79 um, with the descriptor macros at its west end above the fill pins and the
walkers at its east end. The two descriptor macros face each other across a
20 um channel that holds the fill buffer and the first stage of the read data,
so the fill data reach both write ports and the read data leave without
crossing a macro. Back to back, with the low macro's pins to the west and the
high macro's to the east, 512 nets would cross both macros, where only M6 runs
east and west. Its
``cmd_*`` pins take the middle third of its north edge, under the pipe. A strip about 18 um wide on the east holds the
clamps, the arbiter and the port buffers, with the TAP and MBIST controller at
its south end. A narrow strip on the west holds the fill input registers and
the ``fill_ready`` clamp. Macro pins all lie on one edge on M4, so every macro
faces its pins toward the logic it serves, with room in front of the pins for
the hold buffers that a 50 ps macro hold time needs. The macros' clock pins
hang on the register tree. The walker outputs, about 456 pins, leave
``udp_copy`` on its east edge on M4 and M6.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power. ``udp_copy`` has its own grid
up to M7 with its supply pins on M7, and the top joins it from M8 straps over
the region that carry only VDD_TC and VSS. Bumps are on one 50 um array, with
supply and VSS sites alternating along each row, offset so that one row runs
over the register-file pairs and one over the copy-engine region. VDD_TC sites
lie only over the region, and each bump feeds the M9 straps under its whole
pad.

Over each register file the macro grid's M5 straps (0.12 um every 1.08 um)
take the macro's M4 supply pins, and its own M6 pairs (0.288 um every
8.64 um) join them to the core grid's M7. Elsewhere the core grid's M6 pairs
stand every 2.16 um. With the core grid's M6 over the macros as well, the top
routed with 102 overflow, most of it on M6 at the macro walls, and with the
sparser pairs the drop at the macros rose above the top's share (record
"Closure, third round", runs 47 to 49).

The static drop limit is 3% per rail at 1.25 times the peak-workload power.
Static drop is proportional to the current, so this is 2.4% at the measured
power, and the summed drop of both levels is judged against 2.4% for each
rail. It is shared as 0.3% in ``udp_copy`` and 2.1% in the top level. VDD is
only in the top level and is held to 2.1% there.

The requirements take 2.0 mW for each 128x64 macro and 3.5 mW for each 64x256
macro. The kit model of ``fakeregfile_128x64`` already draws about 4.7 mW on
the workload, so the register files are taken at their model's own power with
nothing added, which is pessimistic. Each descriptor macro gets 3.5 mW on top
of its model's clock power, which is pessimistic as well.

.. list-table:: Drop at the measured power (percent of the supply)
   :header-rows: 1

   * - rail
     - limit
     - ``udp_copy`` (share 0.3)
     - top (share 2.1)
     - sum
   * - VDD
     - 2.4
     - 
     - 1.82
     - 1.82
   * - VDD_TC
     - 2.4
     - 0.09
     - 0.29
     - 0.38
   * - VSS
     - 2.4
     - 0.10
     - 1.73
     - 1.83

The figures are from the sign-off runs of release 1.3, run 129 for
``udp_copy`` and run 130 for the top. The top's worst VDD point is at bank 2's
copy B and its worst VSS point at a hold cell at the south-west corner.

The power and drop are measured on the testbench's workload run
(``test=workload``), which is the peak workload. After the descriptors and the
register file are loaded, it issues one operation in every cycle for 3,400
cycles: a bulk copy whenever the scheduler holds a credit, otherwise an
operand read in every ninth cycle and a multiply (``MUL`` and ``MULS`` in
turn) in all others. Over its 3,000-cycle measuring window the ports take two
requests a cycle (217.6 GB/s, their full rate), so both ports are full and
every walker is busy. The run's activity is annotated on every pin of both
levels (161,867 pins in ``udp_copy`` and 92,229 in the top level in the first
full pass).

Test
----

Full scan uses mux-D scan flops in chains that stay in one power domain, at
most 400 flops each, stitched by location. Every flop is on a chain but those
that ``trst_n`` resets. The TAP's TDO flop is the only
falling-edge flop. It stays inside its chain, where it takes the bit of the
flop before it half a cycle later and adds no shift cycle, and never ends a
chain, where it would leave half a cycle to ``scan_out``. Clock gates are ICG cells behind ``udp_clock_gate``, with
the test enable on ``scan_en``. The MBIST controller runs on ``clk`` and drives
every collar over one broadcast bus. Each collar registers the bus beside its
macro, owns the macro's pins while its registered BIST select is on, writes
all-0 or all-1 words, and compares the read data into a sticky fail flop. A
macro therefore sees each bus operation one cycle after the controller drives
it, and the compare follows one cycle later. The controller's six-cycle drain
phase covers both cycles before the fail bits are captured.

The stage loads on every edge of its macro's clock. Its select, clear, write
and read flops are cleared by the collar's reset (``rst`` in the top,
``collar_reset`` in ``udp_copy``), and the address and background flops have
no reset. The compare takes the read flag and the background from a second
flop behind the stage, so a read is compared with the value that went with it
even when a write follows in the next cycle. The fail bits are captured at the
end of the drain phase, while the copy-engine override still holds the
descriptor clamps open.

The stage keeps the macro for one cycle after the controller drops its select.
No functional access can meet it, because the scheduler issues nothing during
a run and learns of its end only through the TAP, and because the fill port's
clamp is closed again when the override falls. In ``udp_copy`` the copy-engine
clock stops one edge after the override falls, so the descriptor stages can
hold select with neither read nor write. ``collar_reset`` is then high, and it
clears them on the first edge after the clock bit is set again, before
``tc_reset`` ends. A run with the copy-engine test bit leaves every descriptor
invalid, so ``tc_reset`` and a refill follow it as in the power-up sequence.

The bus stage was added because a single controller flop cannot reach the
write data of every collar in one cycle. Before it, the broadcast ``bist_value``
bit missed setup by 1,137 ps in the ``mbist`` mode at SS over the 512
register-file write-data pins, and ``bist_select`` missed by 168 ps into the
high descriptor macro in ``udp_copy``.

Internal interfaces
-------------------

``udp_copy`` ports
~~~~~~~~~~~~~~~~~~

Every input comes from a top-level register and every output from a
``udp_copy`` register, except that the lookup reaches the macro address
directly.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - gated copy-engine clock
   * - ``tc_reset``
     - in
     - 1
     - synchronous reset of everything but the collars
   * - ``collar_reset``
     - in
     - 1
     - synchronous reset of the two collars
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - chains 10 to 29
   * - ``lookup_valid``
     - in
     - 1
     - a bulk copy is in I (cycle 2 at this port)
   * - ``lookup_index``
     - in
     - 6
     - its descriptor
   * - ``cmd_valid``
     - in
     - 1
     - the same copy's operands (cycle 3 at this port)
   * - ``cmd_warp``
     - in
     - 4
     - its warp
   * - ``cmd_operands``
     - in
     - 256
     - words 0 to 7 of the group, word k in bits 32k+31:32k
   * - ``fill_valid``
     - in
     - 1
     - a beat from the fill input register
   * - ``fill_index``, ``fill_half``, ``fill_data``
     - in
     - 6, 1, 256
     - the beat
   * - ``fill_ready``
     - out
     - 1
     - registered; the fill port may take a beat in this cycle
   * - ``walk_valid``
     - out
     - 4
     - walker w offers ``walk_data[112w+111:112w]``
   * - ``walk_data``
     - out
     - 448
     - four requests
   * - ``walk_ready``
     - in
     - 4
     - registered in the arbiter: the walker's queue has room
   * - ``reject``
     - out
     - 1
     - one pulse for each copy rejected for an invalid descriptor
   * - ``bist_*``
     - in
     - 11
     - the BIST bus
   * - ``bist_fail``
     - out
     - 2
     - fail flops of the low and high descriptor collars

A walker request is taken at the end of a cycle with ``walk_valid[w]`` and
``walk_ready[w]`` both high. A credit is returned for the request with
``last_row`` set. ``fill_ready`` is driven so that the fill input register
and the fill buffer never overflow. Its reset value is 1, since the buffer is
empty, and the top masks it as section Isolation and power gives.

BIST bus
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - signal
     - width
     - meaning
   * - ``bist_select``
     - 10
     - collar k owns its macro (in ``udp_copy`` bits 9:8 arrive as 2 bits)
   * - ``bist_clear``
     - 1
     - clear the fail flops (one cycle at the start)
   * - ``bist_write``
     - 1
     - write the background to ``bist_addr``
   * - ``bist_read``
     - 1
     - read ``bist_addr``; the collar registers the bus and compares the data one cycle after the macro read
   * - ``bist_addr``
     - 7
     - row; a 64-row macro ignores rows 64 to 127
   * - ``bist_value``
     - 1
     - background written, or expected with the read: all 0 or all 1

In ``udp_copy`` the bus is ``bist_select[1:0]``, ``bist_clear``,
``bist_write``, ``bist_read``, ``bist_addr[5:0]`` and ``bist_value``: 11
bits. The controller visits rows 0 to 63 for the descriptor macros and 0 to 127
for the register file, in one run with the larger range. The top passes
``bist_write`` and ``bist_read`` to ``udp_copy`` only while ``bist_addr[6]``
is 0.

Verification
------------

The testbench runs on the RTL and on the netlists of both levels, and the
sign-off command mutates the RTL to grade it. A mutant that survives is either
caught by a better test or shown to change nothing at the ports in any case
that the interface manual defines. These survivors are of the second kind.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mutant
     - change
     - why the ports cannot show it
   * - ``udp_copy`` 4
     - the reject pulse of dispatch is not cleared by ``tc_reset``
     - The only extra pulse is for a rejected copy at dispatch in the first
       clocked cycle of ``tc_reset``. The credit counter is cleared and ignores
       it, and the manual lets such a copy set the descriptor error or not
       (Credits).
   * - ``udp_copy`` 97
     - the descriptor register is clocked during ``tc_reset``
     - Every ``COPY`` makes its own lookup and loads the register on the edge
       before it is read, so nothing that another load leaves is ever used
       (Descriptor table and fill).
   * - ``flores_udp`` 3
     - the clamp of ``walk_data[106]`` is left open
     - The arbiter reads ``walk_data`` only with ``walk_valid`` high, and that
       clamp closes on the same enable (Bulk copy).
   * - ``flores_udp`` 98, 108
     - a walker queue's ready is wrong in the cycle after a push
     - A walker offers no request in the cycle after one of its requests is
       taken, so the ready is never used in that cycle (Bulk copy).

Mutant numbers are those of the sign-off runs of release 1.3 named in the run
table, and the command may number the walker-queue mutants 99 and 109 in
another run. It sets ``udp_copy`` mutants 12 and 23 aside by its own rule.

Descriptor bit 441
------------------

Bit 441 (``swizzle_off``, interface manual, Descriptor layout) travels beside
fields that already make the same trip, and no stage, port or clock gate is
added for it. Twelve registers of ``udp_copy`` carry it, each a D flop without
reset, clocked through the existing gate of its neighbours.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - register in ``udp_copy``
     - clock gate
     - loaded from
   * - ``u_desc_table.swizzle_off``
     - ``u_descriptor_gate``
     - bit 441 of the merged descriptor word
   * - ``u_start_address.stage1_swizzle_off``
     - ``u_stage1_gate``
     - ``u_desc_table.swizzle_off``
   * - ``u_start_address.stage2_swizzle_off``
     - ``u_stage2_gate``
     - ``stage1_swizzle_off``
   * - ``u_start_address.box_swizzle_off``
     - ``u_stage3_gate``
     - ``stage2_swizzle_off``
   * - ``g_walker[w].u_walker.pending_swizzle_off``
     - ``u_pending_gate``
     - ``box_swizzle_off``
   * - ``g_walker[w].u_walker.swizzle_off``
     - ``u_fixed_gate``
     - ``box_swizzle_off`` for a new box, ``pending_swizzle_off`` for a
       promoted one

The walker rows stand for w = 0 to 3. The bit selects, for each walker, the
three output bits ``walk_data[112w+57+k]`` (k = 0 to 2), which carry ``smem``
T[6:4].

Release 1.2 added the bit as an ECO on the routed databases of release 1.1.
Its patches (``eco/swizzle_off``), ECO scripts (``flow/eco.mk``,
``flow/eco/``) and sign-off configurations (``udp_copy_eco``,
``flores_udp_eco``) stay in the tree outside the build and run at the commit
that the README names. The RTL carries the bit, and both levels are built
from it by the flow.
