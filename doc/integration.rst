FLORES-UDP integration notes
============================

FLORES-UDP is delivered as one hard block, ``flores_udp``, with the copy engine
``udp_copy`` hardened inside it on its own rail. These notes list what the chip
must provide around it. The port behaviour is given in the FLORES-UDP
interface manual, and the floorplan and power plan in the FLORES-UDP
specification. The margins at hand-off are in the FLORES-UDP margins note.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - supply
     - domain
     - bumps (x, y in um from the block's origin)
   * - VDD
     - always-on logic, register file, clamps, arbiter, TAP
     - three on the north row: (18.53, 97.49), (118.53, 97.49), (218.53, 97.49)
   * - VDD_TC
     - ``udp_copy``
     - two on the south row, over the copy-engine region only:
       (68.53, 47.49), (168.53, 47.49)
   * - VSS
     - shared
     - five: (68.53, 97.49), (168.53, 97.49), (18.53, 47.49),
       (118.53, 47.49), (218.53, 47.49)

The bumps are 16 um pads on a 50 um array, and each feeds the M9 straps under
its whole pad. M8 and M9 carry only power, and the chip must not route signals
on them over the block. The block contains no power switch. The package
regulator removes and restores VDD_TC only in the sequences below, which the
warp scheduler drives through ``CONFIG`` operations. The static drop was
judged with these bumps as ideal sources, so the package's own drop comes on
top.

Power-down and power-up
-----------------------

The clamps are ordinary gates in the always-on region, and they close on the
isolation bit or while the copy-engine clock bit is 0. To remove VDD_TC, the
scheduler:

#. waits until it holds all eight credits, so that no copy is in flight;
#. sends ``CONFIG`` with isolation set;
#. sends ``CONFIG`` with ``tc_reset`` set, after which its credit count is zero;
#. sends ``CONFIG`` with the clock bit cleared;
#. tells the regulator to remove the rail.

To restore it, the scheduler:

#. waits until the regulator reports the rail up;
#. sends ``CONFIG`` with the clock bit set, and waits at least four cycles, so
   that ``udp_copy`` is reset with isolation still on;
#. sends ``CONFIG`` with isolation cleared;
#. sends ``CONFIG`` with ``tc_reset`` cleared, after which eight ``iss_credit``
   pulses follow;
#. fills the descriptors again, because their contents are lost with the rail.

The L1 side needs no sequence of its own, because ``fill_ready`` follows the
configuration bits as the interface manual gives in section Descriptor table
and fill.

Clocks and resets
-----------------

``clk`` runs at 850 MHz in mission mode and at 100 MHz for scan shift, on the
same pin. ``tck`` runs at up to 50 MHz, asynchronous to ``clk``, and may be
parked. The hand-off timing model gives the clock's insertion delay from
``clk`` and ``tck`` to the registers. ``rst_n`` and ``trst_n`` are asynchronous inputs with
synchronizers inside the block. Because the flops behind ``rst_n`` have a
synchronous reset, ``rst_n`` must be held low for at least three ``clk``
cycles with ``clk`` running. ``trst_n`` acts on the TAP as the interface
manual gives in section Resets, so holding it low from power-up keeps the
BIST_CTRL run bit cleared whether ``tck`` runs or not.

Timing at the boundary
----------------------

Every input is registered in its first stage and every output leaves a
register. The budgets below are the specification's, counted from the mean
clock arrival at the block's registers, so the chip may treat the block's
ports as launched and captured at that mean.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - external delay, in and out
   * - ``iss_*``, ``iss_credit``, ``opnd_*``
     - north
     - 765 ps
   * - ``req0_*``, ``req1_*``
     - east
     - 470 ps
   * - ``fill_*``
     - west
     - 530 ps
   * - ``tap_*``, ``trst_n``
     - south
     - 8 ns of the 20 ns ``tck`` period

The scan ports are timed at 470 ps in every mode. In the database of run 125
every port meets its budget in every mode. The tightest output is
``scan_out[20]`` in mission mode, 49.5 ps inside its budget at SS, so a
tester that strobes ``scan_out`` only in shift, at the 10 ns shift period,
keeps more than 5 ns of margin.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - the chip must hold
   * - mission
     - 0
     - 0
     - 850 MHz
     - nothing beyond the resets; ``tck`` may run or be parked
   * - scan shift
     - 1
     - 1
     - 100 MHz
     - VDD_TC up for chains 10 to 29
   * - scan capture
     - 1
     - 0
     - 850 MHz
     - VDD_TC up for chains 10 to 29
   * - MBIST
     - 0
     - 0
     - 850 MHz
     - ``tck`` running; VDD_TC up and ``tc_reset`` and isolation set for the
       copy-engine test bit

Scan uses the 30 ``scan_in`` and ``scan_out`` pins. Chains 0 to 9 are
always-on and chains 10 to 29 lie in ``udp_copy``. The scan flops have an
inverting output, and the chain order and inversion are written with the
netlist (``build/LEVEL/scan_chains.txt``). The TAP's falling-edge TDO flop
sits inside one always-on chain, never at its end. It takes the bit of the
flop before it half a cycle later, so it adds no shift cycle, and a chain's
length in shifts is its number of rising-edge flops. With ``test_mode`` high the TAP
flops are clocked from ``clk`` and isolation is forced off, so the copy-engine
chains leave through the clamps. MBIST is run through the TAP (interface
manual, section Test access port). The descriptor macros are tested only with
the copy-engine test bit set, and a run with it leaves every descriptor
invalid, so ``tc_reset`` and a refill follow.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/`` from the
finished databases and the last sign-off run. They are built, not committed.
Software written for release 1.1 must clear descriptor bit 441 (interface
manual, Descriptor layout).

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, with ``udp_copy`` in it
     - ``flores_udp.gds``
   * - abstract
     - ``flores_udp.lef``
   * - timing model at SS, TT and FF
     - ``lib/flores_udp_{slow,typical,fast}.lib``
   * - netlists of both levels
     - ``netlist/*.v``
   * - parasitics of both levels per corner
     - ``spef/*.spef``
   * - constraints of every mode, with their sources inlined
     - ``sdc/*.sdc``
   * - power intent of both domains
     - ``flores_udp.upf``

The timing model is written from the final netlists of both levels with both
levels' sign-off parasitics, one corner to a session, so the partition is
timed flat inside it. It gives setup and hold at every input, the late
clock-to-output delay of every output as a table over the load, and the
insertion delay from ``clk`` and ``tck`` to the registers as clock-tree paths.
From ``clk`` to its rising-edge registers and macros that delay is 286 to
403 ps at SS, 217 to 314 ps at TT and 177 to 262 ps at FF. The model carries no on-chip
variation derate and no clock uncertainty, which the chip's constraints add.

The generator builds each output table from the driving cell alone and leaves
out the resistance of the wire to the pin, which made ``scan_out[0]`` 22.8 ps
early at SS. The tables are therefore moved to the flat arrival at the 5 fF
that the constraints put on every output, and at other loads they follow the
driving cell's slope. The output transition tables are the driving cell's as
written, so a pin at the end of a long wire (``scan_out[0]``, 618 ps at SS in
flat timing) has a slower edge than the model gives. The model has only the
late clock-to-output delay, so a hold check at a receiver that reads it uses
the late path, and the early one is not compared.

``make check-timing-model`` compares every arc of the model with timing
reported on the flat netlists (setup and hold from every input, clock to every
output, and the clock arrival at the registers) and fails on an arc more than
0.5 ps more optimistic than flat timing or a clock-tree path more than 1% off.
For release 1.3 (runs 124 to 130) all 3,468 compared arcs
agree within 0.05 ps at every corner. The model of release 1.0, written from
the top's netlist with the partition's Liberty views, fails the same check on
560 arcs: its longest clock-tree path was 387 ps short at SS, and the hold of
``scan_in[13]`` 32.9 ps optimistic.
