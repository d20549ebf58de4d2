=========================
ravine-psc specification
=========================

ravine-psc is one PPI scan-converter engine of a marine radar display processor. It converts radar spokes in polar
form into a 256 x 256 persistence image, keeps the strongest echo of the current revolution on every pixel, ages the
image with a programmable per-age decay and streams it in raster order to the display pipeline. The processor carries
four engines, one per radar channel. We build the engine in ASAP7 at 1.125 GHz (889 ps) with OpenROAD-flow-scripts and
our own Tcl hooks, at about 102,000 cells and 38 SRAM macros.

The engine has two levels. The partition ``psc_quadrant`` owns one 128 x 128 quadrant of the image. It is hardened
once and placed four times. The top ``ravine_psc`` holds everything else in a central spine. What the ports and
registers show is fixed in the interface document, and this document refers to its sections by name.

Data flow
=========

Normal operation runs from the south end of the spine to the north end.

1. The spoke intake (``psc_spoke_intake``) registers each beat at the pin, quantizes its eight amplitudes against the
   15 thresholds, and writes the 32-bit word of levels into both spoke buffers. It applies the revolution rule to each
   header.
2. The table walker (``psc_table_walker``) reads the spoke's segment of the conversion table, two entries a cycle,
   mirrors each entry into the spoke's octant, looks up the entry's range cell in its lane's spoke buffer and sends the
   update to the partition of its quadrant.
3. Each partition takes up to two updates a cycle into its lane buffers and routes them to eight banks. Each bank
   applies updates, sweep steps and readout reads to its SRAM in one read-modify-write pipeline.
4. The raster merge (``psc_raster_merge``) collects each quadrant's readout words in a FIFO per quadrant and puts them
   out in image raster order.
5. The register file (``psc_apb_regs``) lives in the core domain. The APB bridge (``psc_apb_bridge``) passes each
   access across from ``pclk`` with a toggle handshake. The sweep control (``psc_sweep_control``) beside the register
   file holds the interval timer and starts the passes.

Both flow-controlled interfaces between the spine and the partitions use credits, so pipeline registers can be added
on the long spine wires without changing any rule.

Spoke intake
============

The intake registers ``tdata``, ``tuser`` and ``tlast`` at the pins, compares the eight amplitudes against a local
copy of the thresholds in the next stage, and counts the thresholds passed into a 4-bit level. The local copy keeps
the wire from the register file off the compare path. Levels and headers then enter an eight-entry beat FIFO.

``s_axis_spoke_tready`` is a register. It is computed from the FIFO count plus every beat already past the pins, so a
beat that is on its way when the FIFO fills always finds a place.

Each spoke buffer is one ``psc_sram_256x32`` for one update lane. Both buffers receive every beat, at address
{slot, beat}, with level k of the beat in bits [4k+3:4k]. The two slots work as a ping-pong pair. The intake fills one
slot while the walker reads the other, and a slot is handed to the walker when its 128th beat is written. The walker's
lookups have priority on the macros, so a beat write waits while either lane reads. The buffer read data is registered
next to the macros.

The revolution rule is decided as a header enters the beat FIFO, against the last header that entered, and the result
travels with the header, which keeps the count compare off the FIFO's pop path. Headers leave in the order they
enter, so the decision is the one the rule gives at the head. The saved count, ``cur_rev`` and REVOLUTION change as the
header leaves. The spoke then carries the ``cur_rev`` that the rule gives, whatever the count of the spoke still being
walked. Why the rule has its form is explained under Revolution count.

Release 1.1 adds sector blanking (interface, Sector blanking). The sector register SECTOR_BLANK lives in the register
file. The intake compares the azimuth of the beat in the pin register against the sector in the stage that also
compares the amplitudes, so the compare starts and ends at a register and stays off the FIFO's pop path. Its result
travels in bit 13 of the header's FIFO entry, which is 0 in release 1.0. A blanked header leaves the FIFO like any
other header, with its advance, saved count and ``cur_rev``, but starts no assembly. Its data beats then leave the FIFO
unwritten, as the beats of a dropped spoke do, and no slot is handed to the walker. The change adds 26 flops to the
top: the 25 bits of SECTOR_BLANK and the registered compare result. It is made as an ECO on release 1.0's routed top
(Functional ECO), and the committed RTL has no sector blanking.

Table walker
============

Table storage
-------------

The table's 8,192 words sit in four ``psc_sram_2048x39`` macros, word i in macro i mod 4 at address i / 4. Two
consecutive entries therefore always lie in different macros, and the walker reads both in one cycle. The real table
holds 6,479 entries in words 512 to 6990, as the reference model's table generator counts them, which leaves 1,201
words free.

Walk
----

For each spoke the walker reads the index word of its within-octant spoke, then the entries of the segment two at a
time. Lane 0 takes the first entry of each pair and lane 1 the second. Each lane maps its entry into the octant,
reads its own spoke buffer at beat r[9:3] and picks level r[2:0] from the word, and forms the update of column X and
row Y. The index read for the next spoke takes a table macro that the current pair leaves free, at most one cycle
later, so segments follow each other without a bubble. An index word with no entries releases its slot at once.

A pair moves through these registers, counted in cycles from its issue.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Work before it
   * - 1
     - table address
     - pair issued, both entry addresses formed
   * - 3
     - table read data, next to the macros
     - table macro read in cycle 2
   * - 4
     - spoke buffer address
     - octant mapping of both entries, beat r[9:3]
   * - 6
     - spoke buffer read data, next to the macros
     - spoke buffer read in cycle 5
   * - 7
     - update queue of eight pairs
     - level r[2:0] picked from each word
   * - 8
     - walker output, one set of lane registers per partition
     - credit check for both lanes, send
   * - 9
     - partition input register
     -

The walker issues a pair only while the queue and the pairs already in flight leave room in the queue, so no SRAM
stage ever stalls. With six pairs in flight and one waiting the queue still has room, and a walk runs at one pair a
cycle as long as credits last.

Routing
-------

The quadrant {Y[7], X[7]} selects the partition. The top keeps one credit counter per partition and lane. A pair waits
in the queue until both of its lanes hold a credit for their partitions, so both lanes stall together and the order of
each lane holds. A partition hands out its credits after the initialization that follows a core reset, not after BIST,
and the counters keep their count through BIST. Every other signal to and from a partition passes one top register in
the spine, beside the partition's own edge register.

Partition
=========

Pixel storage
-------------

A 64-bit SRAM word holds eight horizontally adjacent pixels. Pixel k (x[2:0] = k) sits in bits [8k+7:8k] as
{stamp, level}. A quadrant row is 16 words, and the quadrant is 2,048 words in eight banks of 256. The bank map of the
interface (Updates and the pixel store, Banks and rate) has three useful properties.

* Raster reads walk the eight banks in turn, since consecutive words of a row differ in c[2:0].
* A steep spoke changes row at every pixel and therefore changes bank at every pixel.
* A shallow spoke stays in one word for up to eight pixels, and those updates merge in the bank pipeline.

Each bank (``psc_bank``) contains one ``psc_sram_256x64`` and its own pipeline behind one clock gate. The read
stage runs on the free clock, and the gate opens while any later stage holds an operation or BIST has the bank, so
its enable comes from the bank's own registers.

Update input
------------

Each lane has a buffer of 16 entries, the update credit count, made of a head register and 15 stored entries
(``psc_lane_buffer``). The bank map is applied as an update enters, and three cases leave the buffer at once.

* An update with a zero echo changes nothing. It is dropped on arrival and its credit goes back.
* When both lanes of one cycle carry a non-zero echo to one word, lane 1's update is folded into lane 0's entry as a
  second pixel, and lane 1's credit goes back. For one pixel the entry keeps the higher echo, since both carry the same
  stamp. A bank operation therefore carries up to two pixels, and a walk along a row costs one operation a cycle.
* While a lane's head register is empty, an arriving entry moves straight into its bank's queue when that queue has
  room, so the buffer adds no cycle.

Each bank has a queue of three entries between the lane heads and its arbiter, enough for a burst on one word whose
first read waits three cycles behind a run of sweep writes. A lane head moves into its bank's queue
when the queue has room, which includes the cycle in which the queue's head is granted, and the lanes alternate when
both want one queue. A lane therefore stalls only when its bank's queue is full, and a bank whose next word waits for
a read slot does not hold up the lane's later updates to other banks. Each entry that leaves a lane buffer returns one
credit, and the buffers keep the order of each lane.

Bank pipeline
-------------

The SRAM is single-ported and takes one read or one write a cycle. Updates and sweep steps read and write their word.
Readout only reads. Each cycle the bank arbiter grants at most one operation, in the order update, readout, sweep, and
never when the operation in the merge stage will write in the next cycle, which is the new operation's read cycle.
Each read-modify-write operation thus closes one grant slot five cycles after its own. A bank can take up to five new
words in a row, but on average at most one every second cycle.

Every operation then moves one stage a cycle, whatever its kind, with no stall inside the pipeline, so all banks
return a granted word after the same latency. Cycles count from the cycle in which the partition's input register
holds the update.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Register
     - Work in the cycle
   * - 0
     - input
     - partition input register
     - bank map, zero echo dropped, pair folded, entry into its bank queue
   * - 1
     - bank queue
     - head of the bank's queue
     - bank arbiter grants, address compare with the four operations in flight
   * - 2
     - R
     - read stage
     - SRAM read, skipped when the word is in flight
   * - 3
     - A
     - access stage
     - macro access
   * - 4
     - D
     - read data, next to the macro
     - sweep: age and factor of every pixel
   * - 5
     - X
     - scale stage
     - sweep: every pixel scaled
   * - 6
     - Y
     - merge stage
     - source word chosen, update applied with max-hold and stamp
   * - 7
     - W
     - write register
     - SRAM write, readout levels leave the bank
   * - 8 to 10
     - history
     - three copies of the written word
     - forwarding sources at distances 2 to 4

An update with a free bank therefore reaches its SRAM write in cycle 7, within the 7 cycles that the requirements
allow. An operation granted in cycle k reads in k + 1 and writes in k + 6.

Forwarding works from the address compare at the grant. An update or readout whose word is in R, A, D or X takes the
result of the youngest such operation at its merge, from the write register or its history, and needs no read of its
own. The distance is fixed at the grant, so the merge stage only selects a registered word. A younger update to the word
cancels the older operations' writes, since its own write carries all of them, and a burst on one word costs one read
and one write. A readout never cancels a write. Every operation, readout included, therefore sees every operation
granted before it in its bank.

A sweep step is never granted while an update or sweep step to its word is in R, A, D or X, so its scaling always
starts from its own read data and never from a forwarded word. That keeps the multiplies out of the forwarding path.
Nor is it granted in the cycle after an update grant, because its write would land in a grant slot that a stream of
updates to the bank, one every second cycle, needs. Up to three sweep grants may follow each other, so a sweep can take
the write slot that a readout leaves empty. A longer run of writes would hold the first word of a row walk for longer
than its bank queue covers.

Each bank has one factor select and one decay unit per pixel. The selects pick every pixel's factor in D from its
age, and the decay units scale all eight pixels in X, so a sweep step needs the units for one cycle only.

Decay arithmetic
----------------

A factor is unsigned fixed point with one integer bit and eight fraction bits (u1.8), so 256 is 1.0 and 511 is the
largest value. Each decay unit multiplies the 4-bit level by the 9-bit factor into a 13-bit product of at most 15 x 511
= 7,665, adds 128, keeps bits [12:8] and clamps the result to 15. Adding half of the last kept weight before the cut
rounds to nearest with ties up. Truncation would turn level 1 at factor 128 into 0 and end every trail early.

.. list-table::
   :header-rows: 1

   * - Level
     - Factor
     - Exact
     - Product + 128
     - Result
     - Truncated
   * - 15
     - 230
     - 13.48
     - 3,578
     - 13
     - 13
   * - 15
     - 128
     - 7.5 (tie)
     - 2,048
     - 8
     - 7
   * - 1
     - 128
     - 0.5 (tie)
     - 256
     - 1
     - 0
   * - 6
     - 64
     - 1.5 (tie)
     - 512
     - 2
     - 1
   * - 3
     - 200
     - 2.34
     - 728
     - 2
     - 2
   * - 10
     - 511
     - 19.96
     - 5,238
     - 15 (20 clamped)
     - 15
   * - 15
     - 0
     - 0
     - 128
     - 0
     - 0

Round half up has fixed points. A level L stays at L under factor f when L x (256 - f) <= 128, so at f = 230 the
levels 1 to 4 never fall, and at f = 128 only level 1 holds. The age-15 clear removes such a pixel after 15 revolutions,
and it keeps the 4-bit stamp from ever showing an old pixel as current. A pixel hit once at level 15 and then left
untouched, with every factor at 230 and one full pass per revolution, takes these levels.

.. list-table::
   :header-rows: 1

   * - Age
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11 to 14
     - 15
   * - Level
     - 13
     - 12
     - 11
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5
     - 4
     - 4
     - 0

A pass samples ``cur_rev`` with ``sweep_start`` and computes each pixel's age from it. The factor select also takes
the partition's present ``cur_rev`` and gives 1.0 to every stamp that lies after the pass's value, up to the present
one. Without that compare, an update of a new revolution that lands ahead of a pass started in the old one would have
age 15 for that pass and be cleared, which breaks max-hold. A revolution step can fall inside any pass, whatever the
interval, so the compare is always needed. The hold on steps under Revolution count lets at most one step fall inside
a pass, so the window holds at most the one stamp after the pass's own.

Sweep timing
------------

An idle pass reads one word every second cycle in every bank, all banks in parallel, so its 256 reads fall in cycles
0, 2 and so on to 510 of the pass. ``sweep_busy`` is high from the cycle after the first read through the second cycle
after the last, 512 cycles, and the last write lands five cycles after the last read. An update with its own read
takes two cycles of its bank, its read and its write. A readout takes only its read, and the sweep can use the write
slot that it leaves empty, because sweep grants may follow each other. Each readout therefore delays the sweep by
about one cycle.

Updates are served first, so a pass is longest in the bank that updates keep busiest, and the minimum interval has
to cover that bank for every table that software may load. We bound the pass for any table that keeps to the table
format of the interface and owns every in-circle pixel once, with the raster output read continuously, spokes in
azimuth order and each azimuth at most once a revolution, as a rotating antenna sends them. Echoes are taken as
non-zero, since a zero echo is dropped on arrival and never reaches a bank.

Both octants of a quadrant walk the whole table, so in one revolution a bank receives one update for each entry that
either octant maps into it, and two for a pixel on the diagonal. The reference model counts at most U = 1,629, in bank
6 of SE (810 entries through octant 2 and 819 through octant 3) and in bank 0 of NW. A lane pair folded into one
operation and an update merged in flight only lower the count. A quadrant's spokes come within one quarter of a
revolution, and its next ones at least 3,072 spokes (396,288 cycles) later, so one pass meets at most U updates in a
bank.

In every cycle of a pass's read span the bank either grants the sweep or holds it back for one of the reasons below,
each of which we count at its most.

.. list-table::
   :header-rows: 1

   * - Operation in the bank
     - Cycles taken from the sweep, at most
   * - sweep step, its grant and the write slot that it closes
     - 2 for each of the 256 words, 512
   * - update, its grant, the next cycle (no sweep follows an update grant) and its write slot
     - 3
   * - update to the word that the sweep offers next, also while it is in A, D and X
     - 3 more
   * - readout, its grant
     - 1
   * - fourth sweep step after three in a row
     - 1 for every three steps, 85

The raster output takes one beat a cycle, each side half of them in runs of 16, and a quadrant holds 32 credits, so
in L cycles a quadrant reads at most L / 2 + 40 words. Any n of its words in raster order give one bank at most
n / 8 + 2 of them, so a bank serves at most L / 16 + 7 readouts. The pass therefore spans at most

L <= 512 + 3U + 3U + 85 + L / 16 + 7, so L <= 16 / 15 x 10,378 = 11,070 cycles.

The interval must also hold the round trip of ``sweep_start`` and ``sweep_busy`` through the spine, a few cycles. The
minimum SWEEP_INTERVAL is therefore 11,264 cycles, the bound rounded up to a multiple of 256, and with it no pass
overruns under any valid table. A clear-only pass at a revolution step shares the same U updates with the full passes
around it. Each further pass adds at most 16 / 15 x (512 + 85 + 7) = 645 cycles, so a full pass, the clear-only pass
and the delayed next full pass together span at most 11,070 + 2 x 645 = 12,360 cycles, inside two intervals.

The former minimum of 640 cycles rested on the real table, whose segments are under 100 entries and whose longest
loaded pass under the virus was 599 cycles (design review, DR17).

Walks reach the terms of the bound as follows.

* A walk that keeps the lane buffers full of updates to one bank gets a new word into it every second cycle. Update
  grants and their write slots then take every cycle, and the sweep in that bank stops until the run ends, two cycles
  for each update.
* Updates that reach the bank one every third cycle can take three cycles each. The bank then settles into grant,
  follow and write slot with no cycle left, but only if the updates meet no sweep write on their way in. A sweep step
  that delays one update by a cycle lets the sweep take every sixth cycle, and the updates cost two cycles again.
* The extra three cycles for the sweep's own word need each update to arrive as the sweep reaches its word. We have
  no walk that does this, but the arbitration does not exclude it, so the bound keeps the term.

The bench's sweep bound run (``+test=sweep_bound``) drives the first of these on the bank with U updates. The case
generator builds a table in which spoke 511 holds the pixels of bank 6 of SE in the order of the two octants, so that
the walk of azimuth 1535 (octant 2) ends and that of azimuth 1536 (octant 3) begins with a run into that bank. Every
other pixel belongs to spoke 0. The run starts a full pass as the first walk begins, with SWEEP_INTERVAL at the
minimum and ``m_axis_raster_tready`` held high. It fails if the pass exceeds the bound, if it stays under 3,500 cycles
(the walks then did not hold the bank), if SWEEP_OVERRUNS is not zero after the interval in which the pass ran, or if
the image differs from the reference model.

.. list-table::
   :header-rows: 1

   * - Sweep bound run, RTL of commit fcb06b9
     - SWEEP_CYCLES of SE
     - SWEEP_OVERRUNS
   * - SWEEP_INTERVAL 11,264
     - 3,789
     - 0
   * - SWEEP_INTERVAL 640 (``+sweep_interval=640``)
     - 3,789
     - 6

A shared synthetic segment, such as the bench's 1,024-entry segment on every spoke, owns each of its pixels 512 times
and is not a valid table. Its walks are outside the bound and serve the throughput figure only. The bench measures the
idle span, and the goal is at most 512 cycles.

The sweeper (``psc_sweeper``) keeps one word counter per bank, stepped on the bank's grant so that the next word is
offered in the next cycle, and samples ``cur_rev`` and the pass type at ``sweep_start``. A pixel's factor is 1.0 for age
0 and for the stamps that the keep rule covers, 0 for age 15, the factor of its age for ages 1 to 14, and 1.0 for those
ages in a clear-only pass. The selects read the partition's live factor copies, so a factor written during a pass
applies to the words scaled after it.

Each bank registers its own copy of the pass's ``cur_rev`` from the sweeper's register, one cycle later. A single
register that fed the age subtract of all eight banks put its wire and fan-out across the whole partition into the
factor select, and that path set the partition's worst setup slack. With the copies the sweeper's register drives
only eight flops, with a whole cycle for the wire, and each copy drives the selects of its own bank.

* The copy lags only in the cycle after a pass start. The sweeper takes a start only when no bank has granted a sweep
  step in the two cycles before, so no sweep step is in D in that cycle, and D is the only stage that reads the copy.
* An assertion in the bank checks that the copy equals the sweeper's register in every cycle in which D holds a sweep
  step.
* The eight copies have one input, so synthesis would merge them. The register carries a keep attribute.

Readout
-------

The readout (``psc_readout``) requests the quadrant's words in raster order, rows 0 to 127 and word columns 0 to 15,
one at a time and one per credit. It requests the next word only after the bank of the current one has granted it. A
bank that serves updates first delays the readout but cannot reorder it, because every bank returns a granted word
after the same latency. The words therefore leave in raster order with no reorder buffer. Consecutive words lie in
different banks, so with credits and free banks the readout gives one word a cycle. It runs whenever it holds a
credit and the partition is initialized.

A running pass slows the readout, because the readout asks for one word at a time. Each sweep step closes a grant slot
of its bank five cycles after its own grant (Bank pipeline), and a pass steps every bank about every second cycle, so
about half of each bank's grant slots are closed while it runs. A request that meets a closed slot waits in it, and
the later words, whose banks may be free, wait behind it. The readout outranks the sweep, so it is granted in the
first open slot that no update takes.

Updates slow it further. An update takes its own grant slot and closes a second one five cycles later, as a sweep step
does, and it outranks the readout. A bank that gets a new word every second cycle, the most that the bank rule allows,
therefore has no slot left for the readout. A readout request that reaches such a bank waits until the stream into
it ends, and the whole quadrant's readout stops with it, whether or not a pass runs. A stream spread over all eight
banks, such as a run down one word column, leaves the readout slower but running.

The partition bench measures the rate in its workload run (``+test=workload``). The bench returns every raster credit
at once, so the readout never waits for a credit. It counts the words that leave in a window of 384 cycles, which
opens 64 cycles after the raster has started or ``sweep_busy`` has risen. Each pass is a full one. In the windows with
updates the stream starts when ``sweep_busy`` has risen and runs through the window. It sends a pair in every cycle in
which both lanes hold a credit, each update on a random pixel of its word with a non-zero echo and the present
``cur_rev``. The run fails if a stream sends fewer than two updates a cycle in its window. There are two streams.

* Column run, the workload pattern of the bank rule (Bank rule and update rate): rows 2i and 2i + 1 of one word
  column, then the next column after row 127.
* Four banks: rows 8j and 8j + 1 of word column 0 in one cycle, rows 8j + 2 and 8j + 3 in the next. Banks 0 to 3 each
  get a new word every second cycle, twice as often as in the column run, and banks 4 to 7 none.

.. list-table::
   :header-rows: 1

   * - Readout window, partition bench ``+test=workload``
     - Updates in the window
     - Words in the window
   * - free banks
     - 0
     - 384
   * - idle pass running
     - 0
     - 241
   * - pass running, column run
     - 768
     - 162
   * - pass running, four banks
     - 768
     - 0

The bench runs both streams only during a pass. That a bank at the rule's limit stops the readout without a pass
follows from the arbitration alone.

Bank rule and update rate
=========================

A bank takes on average at most one new word every second cycle, so two updates a cycle are sustained when no bank
receives more than one new word in two cycles. Updates to a word still in flight merge, and the two lanes of one cycle
that reach one word are one operation, so neither counts as a new word.

* A run of consecutive rows in one word column changes bank at every row. Two lanes give banks b and b + 1 in one
  cycle and b + 2 and b + 3 in the next, so each bank sees a new word every fourth cycle. That is twice the rule's
  margin, and the walk runs at two updates a cycle, 2,000 per 1,000 cycles.
* The same segment walked in an octant that swaps u and v becomes a run along one row. Its eight pixels of a word come
  as four pairs in four cycles, each pair on one word, so each bank again sees a new word every fourth cycle and the
  walk keeps two updates a cycle. Taken one lane at a time, the same walk would fall to one update a cycle.
* Pairs at x = 0 on rows 0, 1, 8, 9, 16, 17 and so on fall in different banks, but always banks 0 and 1. Each of the
  two banks then takes one new word every second cycle, and once the lane buffers have filled the walk runs at one
  update a cycle. The interface (Banks and rate) gives the range that a bench accepts, and the bench records the
  rate.

The locked goal is 2,000 updates per 1,000 cycles on 1,024-entry segments, measured by the bench as
UPDATES x 1000 / WALK_CYCLES, so a single bubble inside a segment misses it.

Real spokes break the rule only briefly, and the lane buffers and credits absorb that. The walk is not hidden behind
the next spoke's input. Its lookups take the spoke buffers first, so the next spoke's beat writes wait for the walk's
cycles (interface, Spoke input).

Credit loops
============

Both loops are counted register by register, from the register that a credit leaves to the cycle in which the same
credit can be used again. Each buffer holds at least twice its loop, so a stream that keeps to the bank rule
never waits for a credit.

.. list-table::
   :header-rows: 1

   * - Update loop, one lane of one partition
     - Register
   * - walker sends the update and spends the credit, walker output register
     - 1
   * - partition input register, the entry moves into its bank queue
     - 2
   * - lane buffer credit register, ``upd_credit``
     - 3
   * - walker credit input register
     - 4
   * - credit counter, the credit can be spent again
     - 5

The update loop is 5 registers, so a credit spent in cycle t can be spent again in cycle t + 5. A lane sends at most
one update a cycle, so 10 credits would cover twice the loop. The lane buffer holds 16.

.. list-table::
   :header-rows: 1

   * - Raster loop, one quadrant
     - Register
   * - merge reads a slot and grants its next use, credit register (``ras_credit``)
     - 1
   * - spine register
     - 2
   * - partition input register, the readout is granted while it holds the credit
     - 3
   * - bank stages R, A, D, X, Y and W
     - 4 to 9
   * - ``ras_valid`` register
     - 10
   * - spine register
     - 11
   * - merge FIFO slot, which can be read in the next cycle
     - 12

A slot read in cycle t can hold its next word, ready to be read, in cycle t + 12 when the bank grants the readout at
once. Each side FIFO holds 32 slots, more than twice the loop. A quadrant's words are read 16 at a time, one a cycle,
and the other side then takes 16 cycles, so each FIFO has 16 cycles to refill between its bursts and the loop stays
hidden even while updates delay some readout grants.

A pass delays readout grants in every bank for its whole span, and updates delay them further, so while they run the
readout itself sets the pace and the loop does not (Readout). The merge takes a quadrant's words at 16 in every 32
cycles, one every second cycle on average.

* During an idle pass the readout gives more than that, so the side FIFO stays ahead of the output.
* During a pass with the column run it gives less. The side FIFO then drains while the stream lasts, and once it is
  empty the raster output has gaps.
* A stream that keeps one bank at the bank rule's limit stops the quadrant's readout, and the raster output with it,
  until the stream ends, with or without a pass.

The interface (Raster output) promises one beat a cycle only away from update and pass-step grants. No bench run
checks the raster output for gaps during a pass or an update stream.

Raster merge
============

The merge (``psc_raster_merge``) holds two side FIFOs of 32 slots, west for NW and then SW, east for NE and then SE. For
image row Y it sends 16 words of the west side and then 16 of the east. Only two quadrants feed the output at any time,
so two FIFOs serve all four, at half the area of one FIFO per quadrant. The rule for granting each slot to the
quadrant that will fill it is given in the interface (Credit interfaces of the partition, Raster).

A quadrant sends 2,048 words a frame, a multiple of 32, so its j-th word of a frame always lands in slot j mod 32 of its
side, and one write pointer per quadrant places it. Near the switch from the north to the south half both quadrants
of a side can write in one cycle, always into different slots. Every word was paid for by a credit, so a write never
finds its slot full.

The merge keeps the frame position in its own row and column counters, so the partitions send no start-of-frame mark.
It sets tuser on the first beat of a frame and tlast on the last beat of each row. A word is moved into a
two-register output stage, the output register and a skid register, whenever that stage has room, so
``m_axis_raster_tready`` from the pin loads only the two registers' enables.

Revolution count
================

``cur_rev`` is the engine's own 4-bit counter, and headers only decide when it steps. The rule in the interface
(Revolution count) has its form for these reasons.

* A late header, one count behind the saved one, must not step ``cur_rev``. Otherwise 7 after 8 steps it, the
  following 8 steps it again, and two steps in one revolution age that revolution's echoes, which breaks max-hold.
* A jump or a restart steps ``cur_rev`` by exactly one. A step of more than one would skip the pass that clears age
  15, and a stamp could then alias into the current revolution.
* The first count after a core reset is loaded without a step. A saved count that restarted at 0 would otherwise hold
  a front end at 40,000 behind it, modulo 2^16, for 25,537 revolutions, about 17 hours at 24 rpm, with nothing aging.
* Only the count one behind is treated as late. A counter that runs backward by more than one is a restart.

Each step also requests a clear-only pass, which clears the pixels that reached age 15 and scales nothing. A full
pass at each step would age every untouched pixel a second time in the interval in which the step falls, so trails
would fade at up to twice the programmed rate. A requested full pass serves a waiting clear-only request, because it
clears age 15 as well.

A step must not come before the clearing of the previous step is complete. Two steps that share one clearing pass take a
pixel from age 14 to age 0 without clearing it, and it then looks freshly written for 15 more revolutions (counts 5, 9,
5 on back-to-back spokes while a full pass runs show it). The intake therefore holds a header that would step
``cur_rev`` until a pass that started after the previous step has closed in all four quadrants. Waiting only for that
pass to start is not enough. A step during the clearing pass would let the pass's keep rule (Decay arithmetic) take an
unswept pixel that is 15 revolutions old for a fresh echo of the new revolution, and keep it.

Updates carry the ``cur_rev`` of their spoke's header, and the new value reaches the partitions before the first
update of the spoke that stepped it. A pixel's first aging waits for the next step after it was hit, so the hold before
decay starts depends on the pixel's azimuth by up to one revolution.

Sweep control
=============

The interval timer and the pass requests sit in ``psc_sweep_control`` beside the register file. A full pass and a
clear-only pass each have one request flag. A pass counts as running from its start until every quadrant's
``sweep_busy`` has been seen high and then low, so the round trip through the spine needs no fixed guard. When no pass
runs, the top starts the full pass if it is requested, else the clear-only pass, and clears the flags that the pass
serves. The interval timer restarts at each interval end and is held, with no pass started, while the partitions
initialize and while BIST runs. ``SWEEP_CYCLES_q`` counts the cycles in which quadrant q's ``sweep_busy`` is high and
keeps the count of its last finished pass. When a pass that served a clearing request has closed in all four
quadrants, the sweep control tells the intake through one spine register, which releases a header held under the
revolution rule. The sweep control starts passes whatever the intake and ENABLE do, so a held header cannot block the
pass it waits for.

The step of ``cur_rev`` reaches the partitions through two registers, the intake's and the spine's. The clear-only
pass that the step requests passes at least four, the request, the pass flag, ``sweep_start`` and the spine register,
so the pass always samples the new value.

Resets
======

``rst_n`` and ``presetn`` each pass a two-flop ``psc_sync`` of plain flops in their own domain, and the result is
registered once more and distributed as a synchronous reset. In the core domain each unit of the top (bridge side,
register file and sweep control, intake, walker, merge, spine stages) and each partition gets its own distribution
register (``psc_reset_register``), all fed by the one synchronizer, so that each drives a local tree. A single register
for all 5,600 flops of the top missed the period by 134 ps at placement. Each partition registers the core reset once
more at its edge. In test_mode the reset pin drives the logic directly, through a multiplexer after the distribution
register.
Every other flop has a synchronous reset or none, so no scan flop needs an asynchronous one.

``psc_clock_gate`` ORs its domain's reset into the gate enable. A synchronous reset therefore reaches the flops behind
a gate that would otherwise stay closed during reset, such as the readout's counters during a raster stall.

Each domain's distributed reset is also synchronized into the other domain and clears that side of the APB bridge
(``psc_apb_bridge``). The copy is then synchronized back as an echo, and each side stays blocked until the echo of its
own reset has returned. A side therefore never runs again before the far side has cleared its toggle, both toggles
return to zero and no access is replayed. While its side is blocked the bridge answers with ``apb_slverr``. The echo
leaves one condition on the length of a reset. The far side must sample the reset on two clean edges, so that its
cleared toggle has crossed back before its view of the reset ends. The interface (Resets) counts it and sets the
minimum length at four pclk periods.

The address, write data and response words cross between the domains without synchronizers. Each is held still from
before its toggle changes until the other side has answered, so the constraints bound these paths with a maximum
delay and no hold check.

After a core reset each partition runs an initialization pass that writes zero to every word of every bank. SRAM
contents and stamps are unknown after power-up and after a reset, and a stale stamp equal to ``cur_rev`` would keep an
old echo forever. The pass writes one word of every bank a cycle through the banks' test port, 256 cycles in all, and
only then does the partition return its update credits and start its readout. After BIST the same pass runs again,
but the credits are not returned a second time and the readout goes on from the word at which BIST paused it.

Test
====

Scan
----

Every flop is a plain DFFHQN in the synthesized netlist. Our own odb script swaps each for SDFHx1 and stitches the
chains by location, because the flow's scan replacement fails on ASAP7. SDFH has only a QN output, so the chains invert
at every stage. Chains stay inside one clock domain, so no lockup latch is needed, and no chain ends on a synchronizer's
first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - each partition
     - 4
     - ``clk``
   * - top
     - 4
     - ``clk``
   * - top
     - 1
     - ``pclk``

Shift runs at 100 MHz on the clock pins. A scan-shift simulation through every chain checks the stitched netlists.

Clock gating
------------

``psc_clock_gate`` wraps an ICGx1 with its SE pin on ``scan_en``. We gate each bank pipeline, the readout, the walker
and the intake, each on its own busy condition, and each of the merge's 64 FIFO slots on its own write, so the 2,048
slot flops need no hold multiplexer. SRAM read-data registers of the spoke buffers stay on the free clock, so BIST reads
need no gate.

BIST
----

``psc_mbist`` runs March C- with solid backgrounds at speed, one operation a cycle, 10 operations per word. One
controller per partition tests its eight bank macros in parallel with a comparator per macro, 2,560 cycles. At the top
one controller tests the four table macros, 20,480 cycles, and one tests the two spoke buffers, 2,560 cycles. The
table macros set the length of a BIST run. Every macro holds zero afterwards, and the partitions run their
initialization again.

BIST also ends the spoke-buffer handover. While it runs, the intake empties both slots, drops a spoke that it is
still assembling and sets its fill pointer to slot 0, and the walker sets its take pointer to slot 0 with it. The two
pointers therefore agree after BIST whatever number of spokes came before. The rest of the top keeps its state
through BIST on both sides of each interface: the revolution rule and ``cur_rev``, the sweep control's pending
passes, the update credits, and the readout and merge positions.

The benches show BIST failing as well as passing. Each macro has a simulation model of our own that takes one fault
by plusarg: a stuck-at bit, a cell that fails one transition, or a coupling fault in which a rising write to an
aggressor word clears a bit of a victim word. The partition bench runs a stuck-at, a transition and two coupling
faults in different banks, with the aggressor once below and once above its victim, so that only the element order
of March C- finds both. The top's ``bist_drain`` run places six faults at once, in banks of three quadrants, in two
table macros and in a spoke buffer. Each run checks the exact failing bit, every other bit at 0 and STATUS.BIST_FAIL.

A partition holds its bank arbiters from the third cycle after ``bist_start`` until its re-initialization has ended.
Operations already granted finish first, and the BIST controller starts only when every bank pipeline is empty. An
update that is still in a bank queue at the hold would be granted after the re-initialization and leave a pixel
that is not zero. A credit comes back when its update enters a bank queue, not when the update is written, so returned
credits alone do not show that the partition is free of updates. When ``bist_start`` arrives the partition therefore
requires the following.

* Every update credit is back at the top, so no update is on the wires, in the input register or in a lane buffer.
* Every bank queue is empty, and every update granted in a bank has made its SRAM write.

Readout words and sweep steps may be in flight. The granted ones finish before the BIST controller starts, and the
readout and a running pass go on from their next word after the re-initialization, over zeroed words, which they
leave at zero. A partition asserts that no bank queue holds an update in the cycle after ``bist_start``.

The top meets the requirement through STATUS.IDLE, which a BIST START and a table write need. IDLE also waits until
every update credit is home and then another 15 cycles (DRAIN_CYCLES in ``ravine_psc``). The worst case is counted
from cycle t, in which the last update leaves its lane buffer for its bank queue.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - last update enters its bank queue, its credit pulse is formed
   * - t + 1
     - ``upd_credit`` register
   * - t + 2
     - walker credit input register
   * - t + 3
     - every credit counter at 16, the drain counter starts at 15
   * - t + 8
     - latest grant of a queued update
   * - t + 14
     - its SRAM write
   * - t + 18
     - drain counter at 0
   * - t + 19
     - IDLE register, a START request in the register file is accepted
   * - t + 20
     - ``bist_start`` register of the register file
   * - t + 21
     - spine register, ``bist_start`` at the partitions

A bank queue holds at most three entries. While an update waits at its head, the arbiter grants nothing else that
writes, because updates come first and a sweep needs a free slot. A slot is closed only by a write granted five cycles
before it, and only writes granted in cycles t - 4 to t can close slots t + 1 to t + 5. Counting every pattern of such
writes, the three entries are granted by cycle t + 8 at the latest, for example in t + 6, t + 7 and t + 8 after five
closed slots. The write of the last update lands in t + 14, seven cycles before ``bist_start`` reaches the partition.
Without the drain counter ``bist_start`` could arrive in t + 6, before that write, and the banks would be held from
t + 9, one cycle after the last grant.

Seen from the APB side, a START request that the bridge hands to the register file in cycle k sets the register file's
``bist_start`` in k + 1. The pulse reaches the partitions in k + 2, and their banks are held from k + 5.

The walker counts a partition's credits as outstanding only once all eight counters have been full. The partitions
return their first credits one a cycle after the initialization, and no update is sent before the counters are full,
because a spoke is taken only after the initialization and its walk starts after its 128 beats. An assertion in the
walker checks that no update is sent before then. IDLE therefore stays as it was while the partitions initialize, and
a table load right after the core reset is not refused.

Clocks and timing
=================

The core clock enters at the spine's south end with the spoke input. ``pclk`` serves only the APB bridge at the north
end. Timing is checked at SS, 0.63 V, 100 C for setup and at SS and FF for hold, with 30 ps of setup and 8 ps of hold
uncertainty and 5% OCV derates on cells and nets. The SRAM views are typical only, so they carry 10%.

Clock trees
-----------

Each level builds its own tree. The figures below are those of runs/29.

* Each partition has its own tree from its ``clk`` pin, on M4 in the middle of its pin edge. The tree builder uses
  BUFx12f and estimates clock wires on M5, whose resistance is well below the platform's default estimate for clock
  nets.
* The tree's largest loads are the eight bank pipelines. Each sits behind its own clock gate, which stands at the
  root of its branch, ahead of the bank's registers. Its enable therefore comes from the bank's own stage registers,
  as Pixel storage describes.
* The bank SRAMs sit on the tree builder's macro tree, whose delay buffers bring each SRAM clock pin ahead of its
  input registers. That gives the 50 ps of SRAM input hold at every corner with fewer hold buffers, and the channels
  leave room for up to five buffers an input.
* The partition's registers see a mean clock arrival of 265.9 ps at SS and 163.1 ps at FF, with 80.8 ps of skew. Its
  timing model gives the insertion delay from its ``clk`` pin as 203.4 to 298.9 ps at SS and 127.5 to 190.7 ps at FF.
* The top's tree runs up the spine from the clock port at the south end and serves the intake, the walker between the
  table macros, the merge, the register file and the spine registers. The tree builder uses BUFx12 and BUFx16f under a
  BUFx24 root. Its leaf clusters hold at most 12 registers within 20 um, so that outlying registers, the spoke input
  registers at the die's edge and the BIST result registers beside the partitions' pins, get leaves of their own.
* The SRAM and partition clock pins leave the clock net before the tree is built (``flow/ravine_psc/cts_prepare.tcl``),
  because the builder would put them on one macro tree and delay the registers against the partitions' insertion
  delay. The tree hook (``flow/ravine_psc/cts.tcl``) then gives each group, tables, spoke buffers and partitions, a
  branch of its own from the clock port: a BUFx24 root at the port, a BUFx16f trunk at the centre of the group's pins
  and a BUFx16f leaf at each pin. A BUFx16f at the port drives the register tree's root, whose long wire would
  otherwise slow every branch on the port net. All branches are built and legalized before any arrival is read.
* Each partition gets BUFx4 delay cells of its own at the input of its leaf buffer, beside its pin. Their number is
  chosen against the top's mean register arrival at both corners, with the middle of the model's insertion delay
  added and the worse of the two errors deciding, and the last one is sized between BUFx2 and BUFx6f. Where even the
  latest partition's registers come after the top's, BUFx4 delay cells between the port buffer and the register tree's
  root bring the top's registers to them. The top's port reference then lies at the mean arrival of every register of
  the engine.
* Each SRAM group's target is 60 ps ahead of the mean arrival of the registers that drive its inputs, and at least
  30 ps ahead of the earliest of them. Its BUFx4 delay cells stand evenly along its route from the port, north in a
  gap between the table macros.

.. list-table:: Top tree at the tree stage, placement parasitics (runs/29)
   :header-rows: 1

   * - Group
     - Pins
     - Target at SS
     - Arrival at SS
     - Arrival at FF
     - Pins ahead of the top's registers at FF
     - Delay cells
   * - registers
     - 5,092
     -
     - 520.4 ps
     - 344.7 ps
     -
     - 2
   * - table macros
     - 4
     - 433.5 ps
     - 441.4 ps
     - 273.7 ps
     - 71.0 ps
     - 8
   * - spoke buffers
     - 2
     - 444.5 ps
     - 451.6 ps
     - 260.2 ps
     - 84.4 ps
     - 12
   * - partitions
     - 4
     - 272.8 ps
     - 263.4 ps
     - 189.3 ps
     - 155.3 ps
     - 2

At the tree stage the partitions' registers arrive within 7.5 ps of the top's at SS and 6.8 ps at FF, and the 66
registers on the AXI ports between 2.1 and 11.3 ps after the top's mean at SS and between 6.9 ps before and 2.3 ps
after it at FF. Before the
per-partition delay cells, the port buffer and the smaller clusters, the partitions came up to 23 ps late at SS and
29 ps at FF, and the spoke input registers up to 140 ps late (runs/16).

``pclk`` has a small tree of its own to the APB bridge at the north end, 75.5 ps at SS.

Registers on port paths sit within 5% of the period, 44.45 ps, of the mean clock arrival at every corner, the
sign-off's rule for the kit. The top's worst is 27.5 ps at FF (runs/29).

The top's sign-off times the partitions through their Liberty models, which leave out the paths inside them. Flat
timing across the boundary is therefore checked from each level's final netlist and parasitics by our own script.

Port budgets
------------

The top's budgets count from the mean clock arrival at the registers. Every port is driven by a BUFx4 LVT and loaded
with 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - func, in and out
     - shift, in and out
   * - spoke input
     - 355 ps
     - 3.0 ns
   * - raster output
     - 445 ps
     - 3.0 ns
   * - APB
     - 4.5 ns
     - 3.0 ns
   * - partition, every port
     - 60% of the period outside
     - 60% of the period outside

We give the partition's outside 60% because every partition input is captured by a register at its edge and every
output leaves one. The outside share covers the spine register and up to 100 um of buffered wire across the channel,
and the 40% inside covers the port buffer, the wire to the edge register and the uncertainty.

The SRAM read takes 218 ps, 240 ps with the 10% derate, and its data is registered next to the macro.

Vt plan
-------

Flops and clock buffers are LVT. SLVT is used by repair only and stays at most at 28% of cells, which our own script
counts.

Floorplan
=========

Partition
---------

The plan sized the partition from 0.14 um2 a cell and the estimate of 22,000 cells. The first synthesis and placement
replaced those numbers (runs/01, runs/02). Scan flops, taps and repair buffers add about 15% to the synthesized area,
so the core is sized for about 7,100 um2 of final standard cells (5,806 um2 at synthesis) at 52% of the area that the
eight banks of 702.2 um2 leave. That gives a core of 113.40 um east-west by 170.10 um north-south, 1.50:1, in a die
of 113.40 x 171.18 um (19,412 um2). The core starts two rows above the die so that the outer rails keep their vias,
and its upper edge lies on a multiple of 2.16 um, where rows and M4 tracks meet. Utilization is cell area, taps
included and fill and decap left out, over core area minus macro area. In runs/21 it is 50.86%, 6,953 um2 of 51,485
cells in 13,671 um2.

In the partition's own frame the spine edge is on the west (``flow/psc_quadrant/macros.tcl``).

* Banks 0 to 3 (16.72 x 42.0 um each) form the north row and banks 4 to 7 the south row, flush with the east edge.
  From west to east a row is MY, channel, R0, MY, channel, R0, at x = 30.52, 55.24, 71.96 and 96.68 um. Each pin
  edge then faces an 8 um channel for that bank's registers and hold buffers, and the two middle banks stand back to
  back. The south row lies at y = 0.576 um, on the M4 track grid, and the north row at 128.64 um, flush with the
  core's upper edge.
* A bank row is 82.88 um wide and leaves a west strip of 30.52 um. The central band between the rows is 86.06 um high.
  In runs/21 the placer put the update input, the readout and the BIST controller in the west strip, near the pins,
  and the sweeper across the strip and the band.
* All 125 signal pins sit on the west edge of the central band, at least 2 um clear of both bank rows
  (``flow/psc_quadrant/pins.tcl``). The slots are every fourth M4 track and every third M6 track, 0.192 um apart on
  each layer, and the M6 slots keep 0.1 um clear of the reserved stripes. The pins spread evenly over the slots, from
  south to north in the order test, BIST, decay, update lane 0, ``clk`` and ``rst_n``, update lane 1 with the
  credits, and raster. They span 44.2 to 127.1 um and are 0.3 um long.
* One third of the partition's M6 tracks, a 2 um stripe in every 6 um of its height with its edges on the M6 track
  grid, carries no partition metal, signal or supply. The 28 stripes hold 875 of the 2,674 M6 tracks. Each is also a
  routing obstruction in the partition, and the top keeps the stripes free for the chip's buses. A single band over
  one bank row would leave those macros fed through 25 um of M5.
* Signals route on M2 to M6.

Top
---

The top follows from the partition's abstract (``flow/ravine_psc/config.mk``). It is two partitions, two 10 um
channels and the 100 um spine wide, and two partitions and a 10 um channel high, rounded up to whole sites and rows,
with one row above and one below the core. The die is 346.842 x 353.16 um (122,491 um2).

* NE and SE are placed R0 east of the spine, and NW and SW mirrored (MY) west of it, in the corners of the core
  (``flow/ravine_psc/macro_place.tcl``). Each copy's lower edge lies on a multiple of 0.192 um, where the partition's
  M4 and M6 tracks fall on the top's, at y = 0.384 um for the south pair and 181.632 um for the north pair. In runs/21
  the channels measure 10.000 um west of the spine, 10.042 um east of it and 10.068 um between the two copies of a
  side, against at most 12 um.
* The spine runs from x = 123.4 to 223.4 um. The four table macros (20.33 x 166.6 um) stand side by side in it as MY,
  R0, MY, R0 at x = 123.4, 153.07, 173.4 and 203.07 um, centred in the height from 93.312 to 259.912 um. Each pair
  faces a 9.34 um walker channel with its pin edges, and the two middle tables stand back to back. The 166.6 um
  macros cannot be stacked in the die.
* Each spoke buffer (8.36 x 42.0 um) sits 4 um under the outer table of its side, at (135.37, 47.28) um in MY and
  (203.07, 47.28) um in R0, with its pin edge in line with the mouth of a walker channel.
* In runs/21 the placer put the intake at the south end beside the spoke buffers, the raster merge and the APB bridge
  at the north end, and the register file and the sweep control in the channels beside the tables.
* The spoke input, ``clk``, ``rst_n`` and the test ports are on M5 at the south edge, the raster output and APB on M5
  at the north edge, all between the partitions' pin edges (``flow/ravine_psc/pins.tcl``).
* Every signal to and from a partition passes one register in the spine beside the partition's own edge register.
* The floorplan places an M6 obstruction over each reserved stripe of each copy, 112 in all.
* Signals route on M2 to M7. M8 and M9 carry power only.

Power
=====

Grid
----

* Partition: M1 and M2 followpins, M5 and M6 straps, and M5 over the macros to join their M4 pins. Its supply pins are
  its M6 straps between the reserved stripes.
* Top: M5 and M6 in the spine, and M7, M8 and M9 over the whole die. M7 joins the partitions' M6 pins.
* Bumps sit on a 50 um grid from (25, 25) um, VDD where the column and row indices add to an even number and VSS where
  they add to an odd one. They are the only sources of the analysis. A bump lands on a 16 um pad and feeds the M9
  straps of its own net under the pad over the pad's whole length.
* In the spine, each channel between the table macros holds two M5 straps of each net with stacks down to the
  followpins, clear of the macros' halos.

IR split
--------

Static drop is linear in current, so the required 3% of the supply at 1.25 times the virus power is 2.4% at the virus
power. We give the top 1.6% and the partition 0.5% of the analysis supply at the virus power, because the two drops
add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at virus power
     - At 1.25 times
   * - partition
     - 0.5%
     - 0.63%
   * - top
     - 1.6%
     - 2.0%
   * - together
     - 2.1%
     - 2.6%, against 3%

At the 0.7 V of the typical analysis corner the partition's share is 3.5 mV and the total at 1.25 times is 18.4 mV,
inside the required 19 mV. Our own script reports the drop scaled by 1.25 per rail and level with the worst instance.
The measured figures are in runs/.

SRAM power for analysis
-----------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Total
   * - fakeram_256x64 (banks)
     - 32
     - 2.5 mW
     - 80 mW
   * - fakeram7_2048x39 (table)
     - 4
     - 4.0 mW
     - 16 mW
   * - fakeram7_256x32 (spoke buffers)
     - 2
     - 1.5 mW
     - 3 mW

The sign-off analysis adds these figures to each macro's own Liberty power. The fakeram views already give the clock
pin 1.345 pJ an edge, 3.03 mW at 1.125 GHz, which would count twice. The flow therefore writes run-time copies of the
three macro views without internal power, under the macros' library names. The copies keep their timing and stay
typical only. A partition then carries 20.0 mW of macro power.

Power virus
-----------

The virus runs on the real table. Spokes follow each other back to back, alternating full-scale and zero amplitude,
SWEEP_INTERVAL is at its minimum of 11,264 cycles as Sweep timing derives it, and ``m_axis_raster_tready`` is held
high, so all four quadrants are read continuously. The virus lasts at least two minimum intervals, so that its power
window holds a whole interval with its pass. ``SWEEP_OVERRUNS`` must stay at zero.

A synthetic segment walked at two updates a cycle raises the switching activity further, but it is not a valid table
and its passes lie outside the bound of Sweep timing, so it serves the throughput figure and not the virus.

Size
====

The requirements estimate 22,000 cells a partition and 14,000 at the top, about 102,000 in all with 38 macros (32
banks, four tables, two spoke buffers). The locked cell ceilings are 29,400 and 18,700, so that the size check's
ceiling of 1.5 times them is twice the estimates.

BANKS is the sizing parameter, planned at 8. The accepted range is 4 to 16 at constant capacity. BANKS = 4 keeps 38
macros only if each bank sweeps both macros of its pair in parallel, since a pass would otherwise take 1,024 cycles,
and four banks that each take a new word every second cycle would give every slot to two updates a cycle, leaving
none to the sweep and the readout during a walk. BANKS = 16 needs 64 macros of 128x64 and would take a new review. We
keep 8, the only value that keeps the requirements (runs/01).

With BANKS = 8 the engine is about twice the estimate, and the partitions carry most of the difference.

.. list-table:: Cell counts without the macros (runs/29)
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Logic cells, buffers and ties aside
     - Size check ceiling
     - Placed
   * - psc_quadrant
     - 22,000
     - 45,896
     - 42,554
     - 44,100
     - 48,160
   * - ravine_psc
     - 14,000
     - 21,309
     - 19,135
     - 28,050
     - 32,017
   * - engine with four partitions
     - 102,000
     - 204,893
     - 189,351
     -
     - 224,657

Placement adds the clock trees, hold buffers and repair buffers to the synthesized count. Taps, fill and decap are
counted in neither.

The flow synthesizes each level flat, so its report gives no count per unit. We synthesized the RTL of runs/21 again
in a build folder of our own, with the flow's settings and ``SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0`` on its
command line, which keeps every module, and added up the cells of each module per unit. No optimization crosses a
module boundary there, so the totals come out 8.2% and 4.3% above the flat counts. The registers are the same, and the
same command without those two settings gives exactly the flat counts of runs/21.

.. list-table:: Partition cells per unit, hierarchical synthesis of the RTL of runs/21
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - What needs it
   * - bank pipelines, eight, each with its clock gate
     - 27,065
     - 5,672
     - read-modify-write of each bank, forwarding and write merge in one cycle, two pixels an operation
   * - decay units, eight a bank
     - 11,002
     -
     - aging of a word's eight pixels in one cycle, rounded to nearest
   * - lane buffers, two
     - 4,700
     - 862
     - 16 entries a lane, more than twice the update credit loop
   * - update input
     - 4,104
     - 648
     - bank map, zero-echo drop, pair folding, eight bank queues of three entries
   * - sweeper
     - 1,265
     - 215
     - word counters and pass control
   * - memory BIST
     - 756
     - 42
     - March C- on the eight banks
   * - readout, with its clock gate
     - 441
     - 58
     - raster reads against credits
   * - edge registers
     - 342
     - 85
     - the input registers at the edge and the reset register
   * - total
     - 49,675
     - 7,582
     -

.. list-table:: Top cells per unit, hierarchical synthesis of the RTL of runs/21
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - What needs it
   * - raster merge, with its 64 slot clock gates
     - 7,962
     - 2,225
     - two side FIFOs of 32 slots, more than twice the raster credit loop, and the output skid stage
   * - table walker, with 9 clock gates
     - 4,101
     - 1,000
     - two entries a cycle, octant mapping, the update queue of eight pairs and the credit counters
   * - spoke intake, with 9 clock gates
     - 4,077
     - 826
     - threshold copy, eight quantizers of 15 compares, the beat FIFO
   * - register file
     - 3,093
     - 453
     - thresholds, 16 decay factors, counters and the table load port
   * - sweep control
     - 1,110
     - 227
     - interval timer, pass requests and the four pass counters
   * - APB bridge, with its 6 synchronizers
     - 532
     - 127
     - toggle handshake and reset echo
   * - memory BIST of the tables and spoke buffers
     - 581
     - 76
     - March C- on six macros
   * - spine registers and reset distribution
     - 561
     - 248
     - a register on every partition signal, a reset register for each unit
   * - total
     - 22,017
     - 5,182
     -

The eight bank pipelines and their decay units take 38,067 cells, 77% of the partition, or 4,758 a bank. Each bank holds
709 flops: the read data, factor, merge and write words and three history words of 64 bits each, 72 bits of pixel
factors, 30 bits of address and pixels in each of five stages, and the bank's 4-bit copy of the pass revolution. The
stage table of the bank pipeline sets these registers. The forwarding needs its history three cycles past the write, and
the sweep step scales all eight pixels in one cycle so that a pass keeps to 512 cycles. At the top the raster merge's
two FIFOs hold 2,112 of its 2,225 flops, after the merge went from one FIFO per quadrant to one per side (runs/05).

Every count above is logic of the unit that the table names. No spare cell is counted, and the size check leaves
buffers and ties out.

Functional ECO
==============

Release 1.1 adds sector blanking to release 1.0's final top without building the top again. The partition and every
start cell of the top stay as they are, and the change lives in ``eco/eco1``. The ECO is built on release 1.0's RTL
and top at commit 7291140. The walker's BIST reset of its take pointer (BIST) changed the top's RTL after that, so
the ECO's patch, scripts and configuration stay in the tree but are not part of ``make``, ``make signoff`` or CI, and
they run only at that commit.

* The RTL, bench and model changes are one patch. ``make eco1-source`` applies it to a copy and makes the bench's
  cases again with the patched model, and ``make eco1-synth`` synthesizes the patched RTL, against which the ECO
  level's equivalence checks judge the result.
* The new logic is a small module whose ports are the connection points in the release netlist, each a register's
  QN pin or the net at a register's D pin. Synthesis mapped every flop to DFFHQN with D at the next state and QN at
  its complement, and the scan swap kept both nets, so the module takes register outputs inverted. It holds the 25
  flops of SECTOR_BLANK with the write decode, the OR of the register into the response hold register of the
  bridge, the sector compare and its flop, the new bit 13 of the eight FIFO entries, and the term that keeps a
  blanked header from starting an assembly. The register file's reset is rebuilt from ``rst_n``, ``test_mode`` and
  the distributed reset register, since synthesis folded the release's reset multiplexer into the logic. Yosys maps
  the module to LVT cells at the slow corner with the top's barred cells, 268 cells of which 26 are flops.
* ``eco/eco1/eco1.tcl`` reads the release's final database and adds those cells. Each starts at the mean place of
  the cells it connects to, and the legalizer moves only new cells, every start cell being locked. The fillers of the
  rows go for the legalization. Those that no new cell covers come back under their own names and places, and new
  fillers close the gaps.
* Each new flop becomes an SDFHx1 on the nearest leaf of the ``clk`` register tree that reaches the port through
  buffers alone, at most three on a leaf. A leaf then gains a few fF, and no new flop sits behind a clock gate. The
  leaves of the spoke and raster port registers take no new flop, since their arrival sets the port-register skew.
  Each joins a ``clk`` chain where it adds the least wire.
* A start net that feeds new cells gets a buffer beside its driver for its new loads, so the wire to the new logic
  does not load the release's own register. Design repair then buffers and sizes the new logic alone, with every
  start cell and net held by dont_touch.
* Routing is incremental. Only the nets whose pins changed lose their wires, and the detailed router starts again
  after destroying a net whose pin it finds without access. The new and touched endpoints are timed at both corners
  after global routing and again after extraction, and a hold miss gets delay cells in front of its pin. The flow's
  finish steps then write the final database, the netlist and the GDS with the partitions merged.

``signoff/ravine_psc_eco1.toml`` judges the result with the top's locked limits and bumps. Its ``[frozen]`` table
keeps the ports, pins and their order, the outline and the placement of every start cell but the fillers, and its
goals bound the cells added and the nets routed again at the ECO's estimate before its first run.

Model checking
==============

Two Murphi models check the protocols that the plan depends on. ``make model`` translates each with rumur, compiles
it with gcc -O2 -mcx16 and runs it with two threads. It fails when a model finds an error or runs past five minutes.
Each check of both models was seen to fail once on a scratch copy with the rule removed.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - bank pipeline
     - 6,733,832
     - 37,563,116
     - 127 s
     - no error found
   * - APB bridge
     - 1,605,772
     - 3,269,944
     - 36 s
     - no error found

Bank pipeline model
-------------------

The model runs one bank cycle by cycle with the stage timing of the bank pipeline table. It has two words, one update
lane with its credits, a bank queue of two entries, one fewer than the RTL's, a readout with one request at a time, and
sweep passes over both words. Words are versions rather than pixel values. An update or sweep step makes a new version
of its word at its merge, and since the pipeline never branches on a pixel value, this covers every value and every
operation at once. It checks that every merge takes the newest version, that the SRAM holds the newest version whenever
no write to the word is pending, that readout words leave in grant order, that no read and write share a slot, that an
operation without a read always finds a forwarding source, that the lane never overflows and credits are conserved, and
that the bank never idles with a free slot while work waits.

Its counterexamples settle three rules.

* Forwarding must reach three cycles past the write. An update granted five cycles after an update that it hit, and
  which in turn hit a readout, finds no source if the history ends one cycle after W. The hit window at the grant (R,
  A, D and X) and the source window at the merge (W and three history words) are therefore the same four distances.
* The operation in Y is not a hit. Counted as one, a later update skips its read and finds no source ten cycles
  on. An update to a word in Y reads the SRAM, after the write of that word if Y writes.
* Only an update grant drops older writes to its word. A readout that dropped them would lose an update's write for
  good.

Write merge itself is not needed for the data. With a fixed distance from read to write the writes land in grant
order, so an older write that is kept is overwritten by the younger one. Write merge saves a write slot.

The model leaves out the second lane and the folding of a lane pair into one operation, pixel values, max-hold, stamps
and decay, reset, initialization, BIST and the hold of the banks, and the bound on how long updates and readouts can
hold a sweep back. The readout's bypass of a word in flight and the sweep's stalls passed on a scratch copy but are
not in the model that ``make model`` runs. The 7-cycle update latency follows from the stage table and is not a check
of the model.

APB bridge model
----------------

The model runs both sides of the toggle handshake through their synchronizers, with each reset asserted at any time,
held for whole pclk periods, synchronized into the other domain and echoed back, as the interface (Resets) describes.
A synchronizer's first flop may catch the old value of a signal that changed at the last edge of the sending clock,
which stands for metastability, and clk runs 11 or 12 edges per pclk period. It checks that the core makes no access
without an APB access and none twice, that an access completed without ``apb_slverr`` had its core access, that the
bridge never sees an acknowledge while idle, that the access phase is bounded, that an access after the resets is
served, and that every access completes.

Its counterexamples and figures are these.

* Without the clearing of the core side by the APB reset, the core carries out a held access a second time, and
  without the clearing of the pclk side by the core reset, a later access completes with no core access. These are
  the failing cases of DR4 in the design review, and both clearings are in the design.
* With the echo, a reset held for three pclk edges works and one held for two fails, since the cleared toggle and the
  end of the echo block can then reach the core side in the same clk edge. Four pclk periods leave one period of
  margin.
* The reset rules need at least three clk edges per pclk period, and two fail by the same mechanism. At the real
  clocks there are 11.25. Without resets the handshake works at any ratio, pclk faster than clk included, so a fast
  pclk serves register loads but not reset runs.
* An access whose setup phase is sampled at the edge at which the distributed APB reset rises can be carried out and
  still be answered with ``apb_slverr``. The interface allows that, since such an access takes effect once or not at
  all.
* A setup phase that the master starts at the fifth rising pclk edge after the later release is always served, and
  one started at the fourth can be refused, which the interface's eight periods cover.

The model leaves out addresses, data and the register file, using a 2-bit tag per access, and the register file's
refusals. Its ``apb_ready`` is combinational, where the RTL registers it, which adds one pclk cycle to the RTL's
access phase.

Verification
============

The reference model (``model/``) works at the level of whole spokes and whole passes. The self-checking testbench
drives the top and compares frames beat by beat with it once the walk and the passes have settled, as the interface
(Raster output) allows. Each finding of the design review has a bench run, model check or flow run of its own, listed
in the design review.
