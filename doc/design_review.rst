Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second round of cases followed once the specification stood. Each
row gives the failing case, its severity, what changed, and the test or run
that covers it. Bench runs are named by their ``+test`` plusarg.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 16-cycle core reset during raw traffic would drop the three beats in
       flight, about 16 that arrive during the reset, and as many credits
       coming back, so the ISP's credit pool shrinks for good.
     - high
     - The pass-through has no reset. It is a three-cycle delay line that
       never refuses a beat.
     - ``core_reset``
   * - DR-2
     - A flat grey 8K frame puts 57,600 pixels in one bin of each cell. The
       unnormalized [1 2 1] blur grows a count by up to 32 times (1,843,200)
       and a sum to 7.55e9, which wraps a 16-bit count and a 28-bit sum.
       Dividing by 4 at each pass instead rounds a one-pixel count to 0.
     - high
     - Each cell holds a 33-bit sum and a 21-bit count from the splat on, the
       blur pads with zeros at every edge, and the only division is the
       normalization.
     - model check at the design point (flat frames at luma 2048 and 4095),
       and the grid processor's unit test with preloaded worst-case cells
   * - DR-3
     - 3,000 of 3,840 lines arrive and then a beat with ``tuser``. The
       free-running pipeline would take it with stale caches, the flush
       would add the new frame onto the old grid, and the grid processor
       would blur a grid still filling.
     - medium
     - An early start of frame is held at the input with ``pix_in_tready``
       low while the cut frame is ended and its statistics discarded.
     - ``stream_errors``
   * - DR-4
     - Software changes width, cell size and reciprocal in three writes. A
       frame start between them loads a width with the old reciprocal and
       the grid address runs into the next cell row.
     - medium
     - Writes go to staging registers, which are loaded at a frame start
       gate only after the update bit is set. The load clears the bit.
     - ``config``
   * - DR-5
     - The encoder holds ``pix_out_tready`` low, so the next frame start
       waits while the overlap stream finishes another frame. The solver
       would write set k+1 over the complete set k, which could then swap in
       half written.
     - medium
     - While a complete set waits for its swap, the solver does not start
       and ``ovl_in_tready`` stays low after the next ``ovl_in_tlast``.
     - ``output_hold``
   * - DR-6
     - A pixel halfway between tile rows and cell rows needs a vertical
       blend. A y stage on both paths takes the latency to 21 cycles, and a
       line that follows back to back has no time to reload its columns.
     - high
     - The vertical blend is done once per column as it enters the table or
       gain cache. The next line's first columns are loaded during the
       current line into a second register set that takes over at the line
       change, and the latency stays at 17.
     - ``geometry``
   * - DR-7
     - The caches for line 0 would be loaded from the front table before the
       start of frame swaps the buffers, so a frame would start with the old
       set and go on with the new one.
     - high
     - The frame start gate swaps the tables first, then loads the first
       line's caches, and only then accepts the start-of-frame beat.
     - ``geometry``
   * - DR-8
     - A seam tile gets 230,400 pairs a frame. In a flat sky all of a
       channel's pairs fall in one bin, whose 13-bit count would saturate
       after 9 of the tile's 240 lines.
     - medium
     - The bin holds an 18-bit count, an exponent and two sums that are
       halved together when one would overflow, with later pairs scaled by
       the exponent, so every pair keeps equal weight.
     - ``collisions``, and the seam unit's test of a flat tile at the full
       pair rate
   * - DR-9
     - A night tile has every lens A value below 256, so only bin 0 holds
       pairs. The normal equations' determinant is then exactly zero.
     - medium
     - The fit carries a ridge term toward unit gain, and an empty tile gets
       unity.
     - ``seam_edges``
   * - DR-10
     - The macros' M4 power stripes lie inside their obstructed bodies, so
       via stacks in the halo would land on nothing and all 18 macros would
       be unpowered.
     - high
     - Stacks land on the stripes over the macro bodies from straps above
       them, and M9 straps of both rails cross every macro.
     - sign-off grid and macro checks, and the flow's supply check in CI
   * - DR-11
     - The gains channel would hold the output FIFO, 256 capture flops, about
       1,400 hold buffers and two stages of products, about 68% of its rows
       before repair.
     - medium
     - The channel is 30 um wide and holds only interface and output
       registers with their hold buffers. The FIFO and slice arithmetic
       stand above the row.
     - placement density map of the channel, recorded in runs/
   * - DR-12
     - Held at 1 in shift, ``scan_en`` would be timed only in ``func``, with
       388 ps from a west pin to about 15,000 scan flops.
     - medium
     - ``scan_en`` is held at 0 by case analysis in ``func`` and timed in
       ``shift``, where it has 2.85 ns and its own buffer tree.
     - sign-off timing in ``shift``
   * - DR-13
     - The macros need 55 ps of hold with the derate on about 2,100 inputs,
       and a separate macro tree would spread their clocks by up to 165 ps,
       costing about 17,000 hold buffers.
     - medium
     - Macro clock pins are taken off the tree and hung afterwards on an
       early leaf of their channel's register tree, about 40 ps ahead.
     - post-CTS hold report at FF and the hold buffer count, recorded in
       runs/

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - A frame dark around a cell leaves bins 2 to 7 of that cell empty after
       the blur. Normalizing them is 0/0, so a lamp in the next frame would
       turn black or saturate, and the RTL and the model could differ.
     - medium
     - An empty blurred cell takes its bin's centre luma as its normalized
       value and goes through the tone curve as usual.
     - ``dark_cells``
   * - DR-15
     - After a core reset in mid-frame the next beat belongs to the old
       frame and has no ``tuser``. Waiting for a start of frame would hang
       the stream, and taking it as pixel (0, 0) would pass a frame without
       a start.
     - medium
     - While a frame start is awaited, beats without ``tuser`` are accepted
       and discarded, and set ``MISSING_SOF``.
     - ``core_reset``, ``stream_errors``
   * - DR-16
     - Halving a full bin's count and sums while later pairs enter at full
       weight lets the last rows decide the mean: with lens B at 2000 for
       222,208 pairs and at 2200 for 8,192, the stored mean reads about 2150
       against a true 2007.
     - medium
     - As DR-8: sums are halved with an exponent that scales later pairs.
     - the seam unit's flare test
   * - DR-17
     - The frame start gate opened when the grid processor and solver
       finished, before the start-of-frame beat arrived, so a configuration
       written in the blanking missed the next frame, and after a core reset
       the gate opened before software could program anything.
     - medium
     - The gate opens only with the start-of-frame beat waiting at the input,
       and after a core reset only once the configuration has been loaded.
     - ``config``
   * - DR-18
     - The scan link from ``reg_clk`` flops through the lockup latch to
       ``clk`` flops was untimed, and the clocks' phase in shift was left
       open. With ``clk`` 2.5 ns after ``reg_clk`` the latch opens as ``clk``
       rises and the chain can lose a bit.
     - medium
     - In ``shift`` both clocks are defined on one phase with a skew limit at
       the ports, the crossing exceptions apply to ``func`` only, and setup
       and hold are checked through the lockup latch.
     - sign-off timing in ``shift``, and the scan shift simulation

Third round
-----------

The input buffer, the reset synchronizers, the output FIFO, the histogram
update and the solver's busy flag were changed for timing after the second
round, and the changes were reviewed in the same way. Cases were worked by
hand and in small directed simulations of the changed units. No case showed
a high or medium fault. Every stray beat, start-of-frame and cut sequence,
the FIFO at full rate and under holds, the histogram across a core reset
and the frame start gate against the solver held.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-37
     - After a cut, with the start of frame held in the input register and
       the skid register empty, the beat after it was taken one cycle early
       into the skid register and reached ``pix_out`` after 18 cycles.
     - low
     - The input does not take a beat in the cycle after ``frame_go`` while
       the held start of frame still fills the input register.
     - the front unit's latency check by time
   * - DR-38
     - An overlap frame that ends in a frame start gate cycle, or the cycle
       after, is solved with the ``RIDGE`` and ``WEIGHT_CAP`` just loaded at
       that gate, which the documents did not say.
     - low
     - The interface states which values a solve uses in every case.
     - interface specification, where requests meet
   * - DR-39
     - ``pix_in_tready`` is low for two cycles after ``pix_out_tready``
       rises following a long hold, although the interface said it follows
       the output's room in every cycle.
     - low
     - The interface states the two-cycle delay.
     - ``backpressure``
   * - DR-40
     - An access that the core completed just before a core reset can still
       be acknowledged after the reset has begun, against the
       specification's reset rule.
     - low
     - The specification states the exception.
     - the register port's unit bench, core reset in mid-transaction
   * - DR-41
     - Stray beats are dropped before any configuration, against the rule
       that no pixel is accepted before configuration.
     - low
     - The rule now says that no frame starts before configuration.
     - ``core_reset``
   * - DR-42
     - After a core reset in the middle of an 8K frame the rest of it takes
       up to 20.1 ms to drop at half rate, more than a frame period at
       60 frames per second.
     - low
     - No change to the design, because it is a recovery case. The bound is
       stated in the interface and the integration notes.
     - none needed
   * - DR-43
     - ``pix_out_tuser`` and ``pix_out_tlast`` passed a gate after their
       register, against the rule that every output comes from a flop.
     - low
     - The flags are masked as the output register loads.
     - ``fourstate``

Macro clock gates
-----------------

The clock gate in front of each macro changes the clock plan, so it was taken
through the same kind of cases before the flow was run on it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-44
     - The gate's clock pin is early (DR-13), so ``ce`` has less than a
       cycle to reach the gate's enable. A late ``ce`` would drop the edge of
       a write or a read.
     - medium
     - ``ce`` comes from registers of the unit's access schedule, and the
       gate's enable check is part of sign-off timing at every corner.
     - sign-off timing (gating checks), every bench run
   * - DR-45
     - In a cycle without an access the macro now sees no edge, so its data
       output holds the last read instead of going unknown. A unit that took
       read data later than the cycle after the read would pass in
       simulation and fail with another macro model.
     - low
     - No unit does. The bench's macro models still make the data unknown
       after an edge with ``ce`` low, which the shift mode gives, and every
       capture register loads only in the cycle after its read.
     - every bench run, ``fourstate``
   * - DR-46
     - Three selects (the gain cache queue of 3, the output FIFO store of 17,
       the solver capture of 6) have indices that can name a missing entry,
       so simulation could read x and equivalence had to treat those reads
       as don't-cares.
     - low
     - Each select names an existing entry for every index.
     - equivalence without don't-cares, ``fourstate``

Coarse clock gates
------------------

The coarse gate per unit (implementation plan, Coarse gates) stops the clock
of whole units, so it was taken through the cases below before the flow was
run on it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-47
     - An enable that misses one load condition of one register below the
       gate freezes that register in the cycle it should load, which gives
       a wrong result that only some sequences show, for example a solver
       start or a status event in the same cycle as nothing else.
     - high
     - Each enable is written as the union of the load conditions of the
       registers below it, reset included, and registers whose condition
       would have to be named one by one stay on the free clock.
     - every bench run, the unit benches, mutants
   * - DR-48
     - The gate adds a cell delay to the clock of every register below it.
       Paths between a gated unit and a free one see that as skew, and a
       port register below a coarse gate would break the port skew limit.
     - medium
     - No port register is below a coarse gate; the clock tree builds each
       gate's own tree, and timing repair sees the skew after the tree.
     - sign-off timing and clocks (port skew)
   * - DR-49
     - The register file's enable takes the pixel input's status events,
       which are made in the same cycle, and the histogram's enable the
       solver's access, so these enables have less than a cycle at a gate
       whose clock pin is early.
     - low
     - Both are a few gates from registers; the gate's enable check is part
       of sign-off timing at every corner.
     - sign-off timing (gating checks)

Release 1.1
-----------

The spare cells, the ``REVISION`` register and the metal-only ECO stage of
release 1.1 were taken through the cases below before the flow was built.
These rows keep the numbers that the plan's review of release 1.1 gave them,
as the release 1.2 rows below keep theirs, so the rows of the third round
above are numbered on from DR-37.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - About 100 clusters with two spare flops and a clock gate each put
       some 300 register clock pins on a tie cell. No clock reaches them, so
       the timer lists them as unclocked and sign-off's constrained check
       fails, while the flow's own check counts only unconstrained endpoints
       and passes.
     - high
     - The spare flops hang behind their cluster's spare gate, whose
       enable is the core reset (not a constant) and whose clock is a net of
       the core tree's free branch. The early sign-off run with the enable
       tied low failed the constrained check with 84 unconstrained endpoints
       (run r23); with the flops on the clock branch of their nearest
       register the equivalence check left 142 of them undecided (run r24).
       With the reset enable they load 0 in every reset and are proved
       constant (run r26).
     - ``signoff run --early`` on the placed design with spares (runs r23,
       r24 and r26; in CI), then the full sign-off run (run r27)
   * - DR-20
     - Each revision bit's idle tie cell drives nothing. The scan swap and
       scan stitch stages destroy every tie cell without loads, so the masks
       would lose all 16 idle cells and no bit could be flipped in metal.
       With dont_touch set instead, the destroy call stops the flow.
     - high
     - Both tie cells of a bit are dont_touch from the floorplan on, and the
       tie clean-ups skip them and the spares' tie cells by name.
     - the final database check (``make check-final``), seen to fail once
       on a database with one idle cell removed; the rehearsal's bit flip
   * - DR-21
     - Spare scan flops with a tied clock stop the stitcher ("clocked from
       ''"). Inserted after stitching instead, they make the floorplan check
       count more scan flops than the chains hold, and CI fails.
     - medium
     - Spares carry the prefix ``spare_``, are inserted before the stitch
       and stitched like every other flop once clocked. The floorplan check
       counts the spare flops in the chains and judges the spares in a check
       of their own.
     - the floorplan check in CI, and the scan shift run of ``make signoff``
   * - DR-22
     - The ECO edits the pins of dont_touch spares and nets, which the
       database refuses, and an incremental detailed route can stop on a pin
       without access on a net that was not touched (DRT-1231).
     - medium
     - The ECO stage clears dont_touch on exactly what it edits and sets it
       again, and on DRT-1231 also reroutes the nets named, with no cell
       moved.
     - the rehearsal ECO ``eco/rev01``, with the frozen check keeping the
       base layers
   * - DR-23
     - No point can be within 25 um of a cluster with no spares in the macro
       channels. A capture register at the foot of a 12 um channel is about
       86 um from the nearest free row, and a fix there would detour 100 to
       170 um at 680 ps. The cluster list also named a 2:1 mux, which the
       library lacks.
     - medium
     - Gates-only clusters stand at the foot of each channel and gap beside
       the macros and every 25 um towards its mouth; AO22 replaces the mux.
     - the spare report (distance from every placed register to its
       nearest cluster) and the floorplan check's spares verdict

Release 1.2
-----------

Release 1.2 takes power and cells back on the frozen outline of 1.1 by
changes to the clock tree, the hold repair and the sizing, and changes the
RTL in one constant. The plan's review of it gave the rows below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-24
     - A shorter tree moves the mean arrival at the port registers, which a
       chip balanced against 1.1 counts on. Some 30 ps less would cost the
       pixel inputs and the raw bus ends 30 ps and the encoder 30 ps of hold
       on ``pix_out``.
     - high
     - The release note and the integration notes give the mean arrival at
       the port registers at SS and FF for 1.1 and 1.2, and the Liberty
       views of 1.2 carry the new arcs.
     - the views check on the 1.2 build (``make signoff``, runs r31 and
       r33); the two means from sign-off's clocks check (runs r29 and r33)
   * - DR-25
     - At 5% less power at full load, the 1.1 ratios leave 15.05 mW at one
       pixel in four and 4.36 mW at idle. Tree buffers that run in every
       window move the ratios more than the full load, and latency does not
       track clock power.
     - medium
     - Each tree change is judged by the clock group of the idle and
       one-in-four windows, split by part of the tree, and every gate's
       enable slack is reported before and after.
     - ``make clock-power`` for each trial build and release (runs r29,
       r30, r31); ``make report-clock`` (enable slack)
   * - DR-26
     - With the RTL kept, 1.2 would read ``REVISION`` 0x1100 like 1.1, and
       a metal ECO on either base 0x1101. Once the 1.2 scripts land, make
       could no longer build the 1.1 base that a 1.1 metal fix needs.
     - medium
     - The base release is 0x12 in the RTL, the model, the interface table
       and the expected reads of the config and revision cases. Each ECO
       names its base (``eco/NAME/base``), and ``make base BASE=1.1``
       builds 1.1 from its own commit in a worktree.
     - the ``revision`` bench run on 1.2; the rehearsal on the 1.2 base
       (0x1201, runs r32 and r33) with ``flow/eco_wires.py`` holding every
       unedited net to the base's wires (run r33); the build of the 1.1
       base (runs r32 and r33, same DEF)
   * - DR-27
     - The plan quoted 355.5 ps over 777 port registers from the project's
       script, and sign-off judged 326.9 ps over 931. The tree stage found
       port registers only through repeaters.
     - low
     - Port registers come from timed port paths in one procedure that the
       tree stage and the port-skew script share, and the script measures
       against the mean over all registers, as sign-off does.
     - the port-skew script against sign-off's clocks check on the 1.1 build
       (run r29, within 0.1 ps) and on the 1.2 build (run r33: within 0.1 ps
       on sign-off's parasitics, 1.5 ps low on the flow's own extraction)
   * - DR-28
     - The sum 109,452 - 93,279 - 8,383 left fewer cells than the hold
       buffers, tree buffers and spares alone, so the basis of the aim of
       4,000 fewer cells was in doubt.
     - low
     - The placed cells are counted by group. Sign-off's placed count leaves
       the taps out, and the layout adds 17,110 cells to the synthesized
       ones in 1.1.
     - ``make cell-groups`` on the 1.1 build (run r29) and the 1.2 build
       (run r31)
