Ring reset amid packets
=======================

A ring reset alone may come at any time while the rest of the ring keeps
running. The ring node cut a packet in half at both ends of such a reset.
Release 1.5 mends the node and lays the top out again; the tile is release
1.4's. The figures of this record come from the development build of commit
``30ae418`` and its whole sign-off runs (``signoff run --record``); the
release run is ``runs/21_release_1_5.rst``.

Cause
-----

Where the reset started under a packet, the node's input stage still took
the header and its data word in the two cycles of the synchronizer, the
output stage forwarded the header, and the synchronous reset then cleared
``ring_out_valid`` and dropped the data word: a run of one valid word left the
node. Where the reset ended under a packet, the reset had held the node's
header/data count at "header", so the first valid word after it was taken as
a header even when it was the data word of a packet whose header the reset
had ignored. That data word became a write header, the next packet's header
its data, and the framing stayed shifted for the rest of the run.

The locked top bench drives a ring reset alone amid back-to-back packets and
fails any run of ``ring_out_valid`` that does not hold whole packets. On the
RTL before the mend (commit ``8f38df2``, ``signoff run signoff/sajama_fsc.toml
--only bench``)::

    OPEN  bench        15 of 16 items passed, 310 s
        fail run/test=resets: BENCH FAIL resets: ring_out_valid was high for 9 cycles before ring edge 2387: a packet left without its data word

Fix
---

``rtl/ring_node.sv``: at the reset's first edge the output stage still
forwards a data word whose header has left, and drops a header whose data
word the reset ignores, which then makes no access. The header/data count has
no reset: it goes on through the reset, and a data word is taken only after
its header was. The specification's reset table and the interface state the
one data word that may leave in the first cycle of the reset. With the mend
the resets run prints::

    ring reset amid packets, phase 0: packets whole, registers as written
    ring reset amid packets, phase 1: packets whole, registers as written
    ring reset amid packets, phase 2: packets whole, registers as written
    ring reset amid packets, phase 3: packets whole, registers as written

The node also has a bench of its own, ``checks/ring_node/ring_node_tb.sv``
(``make sim-ring-node``), which runs 200,000 ``ring_clk`` cycles of random
reads, writes, passing and done packets with 6,049 resets at every phase
against a model of the node::

    packets: 42902 sent, 34911 left whole, 7991 dropped by resets
    packets left: 5272 reads, 5325 writes, 15683 passing with hops, 8631 done
      reset starts between packets: 923
      reset ends between packets: 881
      one-cycle reset between packets: 363
    accesses for packets that did not leave whole: 0

On the node before the mend (``tests/cases/ring_node_framing_fault.patch``,
``make sim-ring-node-fault``) it reports 2,198 odd runs of ``ring_out_valid``,
2,584 data words forwarded as headers and 338 accesses for packets that did
not leave whole, and fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Top bench runs
     - 11 of 12 pass on the locked bench (``resets`` fails)
     - 12 of 12, 16 of 16 items passed
   * - Top coverage, lines / branches
     - 99.6% / 98.5%
     - 99.6% / 98.5%
   * - Top mutants, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 18 and 91, as before)

Left as they are, and written into the specification or the integration
notes where they bear on a user:

* A data word that leaves at the reset's first edge with a write to this
  node's registers has that write undone by the reset, as every earlier one.
* The count follows ``ring_in_valid`` during the reset, so it relies on the
  ring's packet rule holding there too; at power-on it starts at the first
  cycle with ``ring_in_valid`` low, which the power-on steps ask for.
* At power-on the node's first reset edge forwards whatever its input stage
  held, so ``ring_out_valid`` can be high for one cycle before the reset has
  acted; the 8-cycle minimum length covers it.
* A lone header from upstream, which the packet rule forbids, still passes
  alone; the count recovers at the next idle cycle.

Layout
------

The top is laid out again by ``make top-final`` from the new RTL, on
release 1.4's tile, whose final DEF has release 1.4's sum. The top's build
took 9 minutes at 8 threads.

The flow's own final report gave setup +30.3 ps at SS and hold +5.6 ps at
FF. The census of the routed top (``make top-hold-census``) and its checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Synthesized cells, buffers and ties aside
     - 27,952
     - 27,978
   * - Placed cells
     - 37,985
     - 37,634
   * - Hold buffers
     - 2,050
     - 2,322
   * - SLVT share
     - 6.13%
     - 6.39%
   * - Spare clusters, cells, flops
     - 27, 594, 54 (48 on ``clk``, 6 on ``ring_clk``)
     - 26, 572, 52 (45 on ``clk``, 7 on ``ring_clk``)
   * - Farthest register from a whole cluster
     - 37.4 um
     - 43.9 um (of 45)

The new placement moved the top's hold buffers up by 272::

    hold buffers:    891  core logic
    hold buffers:    656  scan shift
    hold buffers:    373  SRAM inputs
    hold buffers:    224  spine
    hold buffers:    131  tile outputs
    hold buffers:     46  ring
    hold buffers:      1  top ports
    hold buffers:   2322  in all

Release 1.4's run recorded no such split, so which interfaces grew is not
known. Nothing was done to bring the count down. The hold margin measurement
on the new top (``make top-hold-margins``) gives the ECO stage an error of
0.8 ps at FF and none on the optimistic side at SS, and the routed stage
22.9 ps at FF (register to register), against 0.9 ps and 18.6 ps on release
1.4's layouts; the margins stay as they were.

The scan chains are as long as release 1.4's: 32 tile chains of 1,864 or
1,865 flops, chains 32 to 34 at 3,329 and the ring chain at 424, 70,067 in
all.

Views
-----

On the new layout the view writer gave ``pix_out_ready``'s rising hold arc
4.2 ps early at SS and 3.9 ps at FF, and ``make check-views`` failed it::

    fail hold rise pix_out_ready at 20/20: netlist 384.1, view 379.8, difference -4.2 ps, allowed 3.8
    FAIL: 2 of 2288 arcs of build/views/sajama_fsc_slow.lib differ from the netlist at SS

``flow/view_pad.py`` now raises the top's hold arcs as it did its setup
arcs, to the netlist's figure where that is later::

    build/views/sajama_fsc_slow.lib: setup of 300 and hold of 159 arcs raised, by at most 5.77 ps
    build/views/sajama_fsc_fast.lib: setup of 300 and hold of 171 arcs raised, by at most 3.97 ps
    PASS: 2288 arcs of build/views/sajama_fsc_slow.lib match the netlist at SS
    PASS: 2288 arcs of build/views/sajama_fsc_fast.lib match the netlist at FF

The tile's hold arcs agree with its netlist's to the arcs' rounding, and its
views are release 1.4's byte for byte. The top's LEF is release 1.3's, byte
for byte (``make check-views-lef-sum``).

Sign-off
--------

Whole runs with ``--record``: the tile first, then the top, which passed
``levels`` on the tile's run and ``faults`` on the planted block-last
mutant::

    SIGNOFF PASS blend_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed, 532 s
    PASS  slack        36 of 36 items passed, 1905 s
    PASS  drc          3 of 3 items passed, 8728 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 1059 s
    SIGNOFF PASS sajama_fsc: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's DRC took 2.4 hours at 8 jobs on this machine, on 468 windows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Tile, setup at SS / hold at FF
     - +3.8 / +9.4 ps
     - +3.8 / +9.4 ps (the same layout)
   * - Top, setup at SS / hold at FF
     - +9.3 / +6.0 ps
     - +30.6 / +5.7 ps
   * - Flat, func, setup SS / hold FF
     - +3.5 / +5.6 ps
     - +3.5 / +5.5 ps
   * - Flat, scan shift, setup SS / hold FF
     - +161.5 / +5.6 ps
     - +135.1 / +5.5 ps
   * - Top power with tiles and SRAMs
     - 286.388 mW
     - 285.330 mW
   * - Static IR drop, VDD: tile, top, both
     - 0.43%, 2.33%, 2.76%
     - 0.43%, 2.33%, 2.76%

Own checks
----------

The routed-layout gate at both levels and modes, both equivalence proofs with
their fault cases, the scan shift and four-state simulations with theirs,
the ring node's bench and its fault case, the spare reach check, flat
timing, SLVT share, tile utilization, channels, clock trees, the IR split and
the views passed on this build. The release start sums are those of this
build::

    89c894d8e856d48e9086ab51aa02088427399b65e6af45e86a40708183330883  build/flow/sajama_fsc/6_final.def
    78fc69301d2a446cb42d31c71fa99b82ffa2652da78ea87190e2610adbcc4a9a  build/flow/blend_tile/6_final.def
