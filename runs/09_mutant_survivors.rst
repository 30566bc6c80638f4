Mutant survivors and the packing rule
=====================================

Sign-off's ``mutants`` check was run alone at both levels on commit 42882b4,
and again on the commits that add the tile bench's ``cycles`` run and the top
bench's ``fills`` run. The packing rule and the tile's latency are now stated
in the specification (Blend tile, Packing and Latency).

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``blend_tile``
     - 29 of 30, 19 of 20 in control (survivors 12, 97)
     - 30 of 30, 19 of 20 in control (survivor 97)
   * - ``sajama_fsc``
     - 28 of 30, 19 of 20 in control (survivors 3, 18, 91)
     - 29 of 30, 19 of 20 in control (survivors 18, 91)

Tile 12
-------

::

    survivor 12 (all): rtl/tile_control.sv:100: 'tally[count - 1] && !tally[count]' stuck at 0,
        in the logic of u_control.b_slot

The term is the test that slot A has one entry left, in lane 2's pick of
entry 29. The mutant leaves entry 29 out of a fill, so it stays in the next
splat and issues a cycle later. Results do not change, but when that splat
ends its pass the sweep starts a cycle late. The ``cycles`` run predicts the
first drain beat of each pass from the packing rule, and its mixed pass ends
on a five-entry splat and a splat on entries 28 and 29:

::

    first drain beat expected at 641, seen at 642
    BENCH FAIL: cycles: cycles case mixed sizes: the tile's timing differs from the packing rule

Tile 97
-------

::

    survivor 97 (control): rtl/tile_control.sv:322: 'b_mask != '0' inverted, in the logic of u_control.b_done

``b_done`` frees slot B in the cycle in which a fill takes all of its
entries. The mutant keeps such a splat for one more cycle as the current
splat, with nothing to issue. It also frees slot B on every fill in which
slot B holds a splat with no entries (one that covers none of the tile's
entries, or whose entries had all retired when it entered the packer), where
the design makes that splat current for a cycle. In both cases the next word
enters the packer in the same cycle as in the design, because a place is
free from the cycle in which the splat ahead became current, so no credit or
drain beat moves under the feed that the specification allows. The two
designs then keep their words in opposite slots, which only the packer sees.

The bench's ``cycles`` run, simulated on the RTL with a monitor that was not
kept, has 142 fills with a splat of no entries in slot B, among them one for
each pair of its packing case of five-entry splats each followed by one that
covers no entry. The run still passes on the mutant in sign-off's mutant run.

A pass-start word sees the difference, because it waits for an empty packer.
In the mutant it opens its pass a cycle late after an emptied splat and a
cycle early after a splat with no entries, but the specification allows it
only after a pass end (Blend tile, Passes and Latency).

The checker's counterexample behind the guard (frame 614) was traced. Its
waveform is not a run of either design (the mutant's ``feed_credit`` is low
from the second frame on), so its inputs were taken, two frames to a clock
cycle, and replayed in the simulator on the RTL and on the mutant behind the
same guard, by a bench written for the purpose and not kept. The run shows a
path through the guard:

* The reset is low for 4 cycles, and later for single cycles (the first at
  cycle 79).
* The guard clears its credit count in such a cycle, but the tile, which
  re-registers its reset, returns a credit in the next cycle, and the guard
  counts that too. Its count reaches 9.
* At cycle 203 a pass-end word is sent without a credit. The tile's credit
  assertion fires and the full FIFO loses the word.
* At cycle 300 a 12-entry splat has its last cycle with a fill, slot B holds
  a splat with no entries, and the next pass's pass-start word waits behind
  it. The design opens the pass in cycle 302 and the mutant in cycle 301, so
  the credit of the word after it comes a cycle early (302 against 303).

The specification holds ``rst_n`` low for at least 4 cycles (Blend tile,
Reset). The guard now stretches a shorter reset to 4 cycles and clears its
own count with the stretched reset. The same inputs then give identical
outputs on both designs, with no assertion. Behind that guard the checker
finds no difference, but it does not prove the mutant equal either. It finds
no pairing of the two designs' registers, which the opposite slots above
would explain, and ends with no answer (exit 2) in each of the four forms
tried.

The rows give every form of the job that was tried. ``make mutant-proofs``
runs the one behind ``tests/cases/feed_guard.sv`` (patch
``tests/cases/mutant_tile_97.patch``), before and after commit ``429a886``
stretched the reset, and the others were run by hand on that job with the
changes named. The row of frame 614 was run again on commit ``06f4025`` for
its counterexample.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
   * - as ``equiv-tile``, power-up states of the mutant
     - exit 1, ``feed_credit`` differs in frame 36
   * - as ``equiv-tile``, both sides from a 4-cycle reset
     - exit 1
   * - behind a guard that held off pass starts alone, power-up states
     - exit 1, frame 3448
   * - the same guard, from a 4-cycle reset
     - exit 1, frame 232
   * - behind ``tests/cases/feed_guard.sv``, power-up states
     - exit 1, ``feed_credit`` differs in frame 614, after 377 s
   * - the unmutated RTL through the same flow, as a control
     - exit 0
   * - behind the guard of ``429a886``, power-up states
     - exit 2 after 633 s, no difference and no pairing of the registers
       found
   * - the same, from a 4-cycle reset
     - exit 2 after 862 s, out of time in the search for a pairing
   * - the same, with a budget of 1,800 s and the registers that the reset
       leaves unset chosen after it
     - exit 2 after 1,226 s, out of time in the search for a pairing
   * - the same, from a 4-cycle reset, and compared only after it
     - exit 2 after 863 s, out of time in the search for a pairing

::

    equivalence: blend_tile mutant 97 exit 2
    mutant 97: not proved equal (exit 2)

``make mutant-proofs-fault`` runs the same proof on mutant 11 (``a_last``
inverted, caught by the bench) and passes only on exit 1. It passed behind
the stretching guard, with the difference found in frame 31 after 77 s:

::

    equivalence: blend_tile mutant 11 exit 1
    mutant 11: found different, as expected

Ten of the tile bench's twelve runs (all but ``random`` with seeds 3 and 4)
had been run on the mutant and on the design in the simulator, with every
``feed_credit`` pulse and drain beat logged, and the logs are identical. No
bench case was added, since no allowed feed was found on which the outputs
differ, and the bench and sign-off were not run again. Mutant 97 stays a
survivor, not proved equal.

Top 3
-----

::

    survivor 3 (all): rtl/tile_control.sv:55: 'low[part - 1] & high[m - part]' stuck at 0,
        in the logic of u_tile5.u_control.b_before

The term is the carry of ``b_before[30]`` that counts three entries of
slot B before entry 30 when one lies in entries 0 to 14 and two in 15 to 29.
Without it entry 30 is counted after two and shares lane 3 with the second
of them, so one entry gets a wrong operation and another none. The ``fills``
run sets up that case in tile 5's first pass and random sparse sets in every
tile. Sign-off's top mutant run now catches 3 with it:

::

    BENCH FAIL fills: pixel mismatch at frame 0 block 0 line 6 beat 6 (cycle 2218): got flags 0000
        left (206,506,726) right (561,592,482), expected flags 0000 left (206,506,726) right (218,500,760)

Beat 6 of line 6 in block 0 (pixels 12 and 13) lies in tile 5's bin, bin
column 1 of bin row 1.

Top 18 and 91
-------------

::

    survivor 18 (all): rtl/recon_filter.sv:276: bit 55 of a constant inverted in 'output_data <= '0;',
        in the logic of u_recon_filter.output_data
    survivor 91 (control): rtl/config_sync.sv:168: u_config_sync.status_ack stuck at 0 in
        'status_ack <= 1'b0;', in the logic of u_config_sync.status_ack

Mutant 18 resets bit 55 of the pixel output register to 1. The register is
loaded again with the first beat that leaves, so the bit differs only while
``pix_out_valid`` is low. The interface specification (Top ports) has a beat
taken only when ``pix_out_valid`` and ``pix_out_ready`` are both high, and
the specification (Reconstruction filter, Pixel stream) defines the content
of beats alone, so ``pix_out_data`` is free while no beat is valid.

Mutant 91 breaks the hold term of the ring side's status acknowledge, which
then falls in the cycle after each load and rises again in the next while
the request is seen. Each load copies ``status_held``, which the core holds
while its request is up, so the status register can only be updated more
often. The interface specification (Registers) bounds the status lag from
above (up to about 10 ``ring_clk`` cycles) and nothing else. In the RTL the
mutant is equivalent at that interface. In silicon it is not safe, because
the core can see the acknowledge low, raise a new request and change
``status_held`` while the ring side still loads from it, which the held-data
scheme of the specification (Clocks, resets and crossings) forbids. No
simulation at zero delay shows that.

Runs
----

Tile, ``signoff run signoff/blend_tile.toml --only design,bench,coverage,mutants``:

::

    PASS  bench        15 of 15 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  mutants      2 of 2 items passed, 382 s
            note: survivor 97 (control): rtl/tile_control.sv:322: 'b_mask != '0' inverted, in the logic of u_control.b_done

Coverage stays at 100% of lines and 99.3% of branches, and the bench's
figures at 8 cycles a full-bin splat and 60 cycles a pass end.

Top, ``signoff run signoff/sajama_fsc.toml --only design,bench,coverage,mutants``:

::

    PASS  bench        15 of 15 items passed, 452 s
    PASS  coverage     3 of 3 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 1004 s
            note: survivor 18 (all): rtl/recon_filter.sv:276: bit 55 of a constant inverted in 'output_data <= '0;', ...
            note: survivor 91 (control): rtl/config_sync.sv:168: u_config_sync.status_ack stuck at 0 in 'status_ack <= 1'b0;', ...

Coverage stays at 99.6% of lines and 98.5% of branches. The eleven top runs
take 28.0 s together in sign-off's bench (``fills`` 1.3 s), under the
40 s that sign-off allows.

No whole sign-off was run, and neither level was rebuilt. Both benches were
also run in the simulator, where every run passes.
