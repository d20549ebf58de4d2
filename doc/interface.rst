=====================
ravine-psc interface
=====================

ravine-psc is one PPI scan-converter engine of a marine radar display processor. It takes radar spokes on an
AXI4-Stream input, writes their echoes into a 256 x 256 persistence image, ages the image once per sweep interval, and
streams the image in raster order on a second AXI4-Stream port. Software sets it up over APB.

The engine has two levels. The top ``ravine_psc`` holds the spoke intake, the table walker, the raster merge and the
register file. Four copies of the partition ``psc_quadrant`` (``u_quad_nw``, ``u_quad_ne``, ``u_quad_sw``,
``u_quad_se``) each own one 128 x 128 quadrant of the image. This note gives what is seen at the ports and registers of
both levels. The specification derives the sizes and cycle counts behind it.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
   * - Core
     - ``clk``
     - 0.889 ns
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The engine has two modes. In func, ``test_mode`` and ``scan_en`` are 0. In shift, both are 1. Every other combination
is outside this interface.

Top ports
=========

Every port of ``ravine_psc`` is listed below. Inputs of the spoke and raster interfaces are sampled on the rising edge
of ``clk``, and APB inputs on the rising edge of ``pclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_spoke_tvalid``
     - in
     - 1
     - clk
     - spoke beat valid
   * - ``s_axis_spoke_tready``
     - out
     - 1
     - clk
     - spoke beat accepted when high with tvalid
   * - ``s_axis_spoke_tdata``
     - in
     - 64
     - clk
     - header or eight amplitudes
   * - ``s_axis_spoke_tuser``
     - in
     - 1
     - clk
     - header beat
   * - ``s_axis_spoke_tlast``
     - in
     - 1
     - clk
     - last data beat of a spoke
   * - ``m_axis_raster_tvalid``
     - out
     - 1
     - clk
     - raster beat valid
   * - ``m_axis_raster_tready``
     - in
     - 1
     - clk
     - display pipeline takes the beat
   * - ``m_axis_raster_tdata``
     - out
     - 32
     - clk
     - eight 4-bit levels
   * - ``m_axis_raster_tuser``
     - out
     - 1
     - clk
     - first beat of a frame
   * - ``m_axis_raster_tlast``
     - out
     - 1
     - clk
     - last beat of an image row
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_sel``
     - in
     - 1
     - pclk
     - select
   * - ``apb_enable``
     - in
     - 1
     - pclk
     - access phase
   * - ``apb_write``
     - in
     - 1
     - pclk
     - write when high
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - access refused, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode
   * - ``scan_in``
     - in
     - 21
     - clk, pclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - clk, pclk
     - scan chain outputs

The scan bits are assigned as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
   * - ``[4q+3:4q]``
     - partition q, its ``scan_in[3:0]`` and ``scan_out[3:0]`` (q = 0 NW, 1 NE, 2 SW, 3 SE)
   * - ``[19:16]``
     - top chains on ``clk``
   * - ``[20]``
     - top chain on ``pclk``

In the RTL the top's own ``scan_out[20:16]`` are tied low. The chains are stitched in the layout flow.

Partition ports
===============

Every input of ``psc_quadrant`` is registered at its edge and every output is driven by a register. All ports are on
``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``upd0_valid``, ``upd1_valid``
     - in
     - 1
     - update on lane 0, lane 1
   * - ``upd0_x``, ``upd1_x``
     - in
     - 7
     - local column
   * - ``upd0_y``, ``upd1_y``
     - in
     - 7
     - local row
   * - ``upd0_level``, ``upd1_level``
     - in
     - 4
     - echo level, 0 leaves the pixel as it is
   * - ``upd0_rev``, ``upd1_rev``
     - in
     - 4
     - stamp written with a non-zero echo
   * - ``upd_credit``
     - out
     - 2
     - bit i pulses once for each freed slot of lane i
   * - ``cur_rev``
     - in
     - 4
     - current revolution
   * - ``sweep_start``
     - in
     - 1
     - one-cycle pulse that starts a pass
   * - ``sweep_clear``
     - in
     - 1
     - sampled with ``sweep_start``, 1 for a clear-only pass
   * - ``sweep_busy``
     - out
     - 1
     - high during the read span of a pass
   * - ``cfg_valid``
     - in
     - 1
     - writes a decay factor
   * - ``cfg_addr``
     - in
     - 4
     - age of the factor
   * - ``cfg_data``
     - in
     - 9
     - factor, u1.8
   * - ``ras_valid``
     - out
     - 1
     - readout word valid
   * - ``ras_data``
     - out
     - 32
     - eight levels, lowest column in ``[3:0]``
   * - ``ras_credit``
     - in
     - 1
     - one merge FIFO slot granted to this quadrant
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts BIST
   * - ``bist_done``
     - out
     - 1
     - BIST and re-initialization ended
   * - ``bist_fail``
     - out
     - 8
     - one bit per bank macro, valid with ``bist_done``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied low in the RTL

The partition's ``rst_n`` is the top's distributed core reset. The partition registers it once more before use.

Image and conversion table
==========================

Image coordinates
-----------------

We number image columns X from 0 (west) to 255 (east) and rows Y from 0 (north) to 255 (south). The radar sits between
columns 127 and 128 and between rows 127 and 128. Azimuth a runs from 0 (north) to 4095 clockwise.

Pixel (X, Y) belongs to quadrant q = {Y[7], X[7]}, so q = 0 is NW, 1 NE, 2 SW and 3 SE. The partition of that quadrant
sees the local column x = X[6:0] and row y = Y[6:0].

Octants and mirroring
---------------------

The conversion table covers the first octant only. Azimuth a lies in octant o = a[11:9]. Its spoke within the octant
is s = a[8:0] in even octants and s = 511 - a[8:0] in odd octants. A table entry gives the pixel's offset (u, v) from
the centre in the first octant, with 0 <= u <= v <= 127. The walker maps it into octant o as follows.

.. list-table::
   :header-rows: 1

   * - Octant o
     - Column X
     - Row Y
   * - 0
     - 128 + u
     - 127 - v
   * - 1
     - 128 + v
     - 127 - u
   * - 2
     - 128 + v
     - 128 + u
   * - 3
     - 128 + u
     - 128 + v
   * - 4
     - 127 - u
     - 128 + v
   * - 5
     - 127 - v
     - 128 + u
   * - 6
     - 127 - v
     - 127 - u
   * - 7
     - 127 - u
     - 127 - v

Table format
------------

The table has 8,192 words of 39 bits. Words 0 to 511 are the spoke index, word s for spoke s. Words 512 to 8191 hold
the pixel entries, sorted by owning spoke.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - index 0 to 511
     - ``[12:0]``
     - word address of the spoke's first entry (512 to 8191)
   * - index 0 to 511
     - ``[25:13]``
     - number of entries of the spoke (0 to 7680)
   * - entry 512 to 8191
     - ``[8:0]``
     - owning spoke s
   * - entry 512 to 8191
     - ``[15:9]``
     - u
   * - entry 512 to 8191
     - ``[22:16]``
     - v
   * - entry 512 to 8191
     - ``[32:23]``
     - range cell r (0 to 1023)

Bits that no field names are written as 0 and ignored. Software keeps every segment inside words 512 to 8191. For a
spoke at azimuth a the walker makes one update per entry of index word s, in entry order, and reads nothing else of the
table. It does not use the owning-spoke field, which is there for software.

Software loads the table through ``TABLE_ADDR``, ``TABLE_DATA_LO`` and ``TABLE_DATA_HI``. Reset leaves the table as it
was, and after power-up its contents are unknown. BIST leaves every word at zero, which is a table of empty segments.

Spoke input
===========

A spoke is one header beat followed by 128 data beats, 129 beats in all.

.. list-table::
   :header-rows: 1

   * - Beat
     - tuser
     - tlast
     - tdata
   * - header
     - 1
     - 0
     - ``[11:0]`` azimuth a, ``[31:16]`` revolution count, other bits ignored
   * - data beat b, 0 to 126
     - 0
     - 0
     - amplitude of range cell 8b + k in ``[8k+7:8k]``, k = 0 to 7
   * - data beat 127
     - 0
     - 1
     - as above

The intake frames a spoke by its header and counts 128 data beats, so the spoke ends at its 128th data beat whether
or not tlast is set there. Beats that break this format are handled as follows, and none of them stops the input.

* A data beat outside a spoke is dropped.
* A header inside a spoke, or a tlast before the 128th data beat, drops the partial spoke. The header still counts for
  the revolution rule and starts a new spoke.
* A header with tlast set is taken as a header. Its tlast is ignored.
* The slot of a dropped spoke is written again by the next spoke, and nothing of it is walked.

Each amplitude A becomes a 4-bit level, the number of thresholds ``THRESHOLD_0`` to ``THRESHOLD_14`` that are at most A.
The thresholds need not be in order. With the reset thresholds the level is A / 16, rounded down.

``s_axis_spoke_tready`` is low in each of these cases:

* the core is in reset or any partition has not finished its initialization,
* BIST is running,
* ``CTRL.ENABLE`` is 0,
* the beat FIFO is full, which happens when both spoke-buffer slots hold spokes that are not yet walked and the next
  spoke is not blanked, or when a header that would advance ``cur_rev`` waits for the clearing of the previous advance
  (Revolution count),
* the beat FIFO has filled while a walk reads the spoke buffers, because each beat write waits for the walker's
  lookups. Spokes sent back to back then take 129 cycles each plus about the walk cycles of the spoke before.

``CTRL.ENABLE`` acts on the next beat, also in the middle of a spoke. A spoke that is partly taken when ENABLE falls
resumes when ENABLE rises again, unless BIST has run in between, which drops it. With no walk running and the input
otherwise free, the intake takes one beat a cycle.

Sector blanking
---------------

Release 1.1 adds sector blanking, so that the spokes of one programmable sector of azimuth (the ship's own mast and
funnel, for example) do not write the image. Release 1.0 has no such register, and 0x01C is an unlisted address there.

SECTOR_BLANK sets the sector. It holds the azimuths from FIRST up to LAST, both included, counted upward modulo 4,096.
A FIRST greater than LAST gives a sector that wraps through azimuth 0, and a FIRST equal to LAST blanks one azimuth.
While ENABLE is 1, a spoke whose header azimuth lies in the sector is blanked:

* it is taken in full on ``s_axis_spoke`` with the usual handshake,
* its header counts for the revolution rule as any header does, so ``cur_rev``, REVOLUTION and the passes move on as
  usual,
* no update from it reaches any quadrant, so the sector's pixels age and decay like any untouched pixel.

Setting ENABLE does not clear the sector. Echoes already there decay by the factors of their age and are cleared at
age 15. Spokes outside the sector, and every spoke while ENABLE is 0, are treated exactly as in release 1.0.

A spoke is judged once, by the value of SECTOR_BLANK after the ``clk`` edge at which its header beat is taken. A write
that takes effect on that edge counts. A write during the spoke's data beats therefore changes nothing for that spoke,
and a spoke that CTRL.ENABLE pauses keeps its judgment. Seen from APB, a write takes effect at one ``clk`` edge during
its access phase, before ``apb_ready`` rises:

* a header taken before the write's setup phase is judged by the old value,
* a header taken after the cycle in which ``apb_ready`` is high is judged by the new value,
* for a header taken in between, the order is free.

A blanked spoke takes no spoke-buffer slot and is not walked. It adds nothing to UPDATES or WALK_CYCLES. STATUS.IDLE is
0 while any of its beats is in the intake, as for any spoke, including a header that waits for a clearing pass. Its
data beats leave the beat FIFO one a cycle even while both slots wait to be walked. No counter shows blanked spokes.

Updates and the pixel store
===========================

Each pixel holds a 4-bit level and a 4-bit stamp. Every table entry of a spoke gives one update of pixel (X, Y) with
the echo e, which is the level of range cell r of that spoke, and the stamp R, which is the ``cur_rev`` current when the
spoke's header was accepted.

* An echo of 0 leaves the pixel as it is. Every in-circle pixel is updated once a revolution, and a zero echo that
  restamped it would keep it from ever aging.
* An echo e > 0 sets the level to max(level, e) and the stamp to R.

The core reset and BIST leave every pixel at level 0 and stamp 0.

Lanes and partitions
--------------------

The walker issues up to two updates a cycle. Lane 0 takes the even entries of a segment, counted from its first, and
lane 1 the odd ones. Each update goes to the partition of its quadrant on its own lane. When both lanes of a cycle go
to one partition, that partition receives both, one on each lane. A pair waits at the top until both of its updates
hold a credit for their partition and lane, and a lane never reorders its updates. Both updates of a pair carry the
same stamp, so two updates of one cycle that reach one pixel give max(level, e0, e1) in either order.

Banks and rate
--------------

A partition keeps its quadrant in eight banks of 256 words. A word holds the eight pixels x = 8c to 8c + 7 of row y,
where c = x[6:3] is the word column. The word lives in bank (c[2:0] + y[2:0]) mod 8 at address {y[6:0], c[3]}.

A bank takes a new word on average at most every second cycle. Updates that reach a word still in flight in its bank
merge with it and take no new slot, and the two lanes of one cycle that reach one word count as one new word. Two
updates a cycle are therefore sustained when no bank receives more than one new word in two cycles. A run of
consecutive rows in one word column does that. Updates that keep to one bank, for example x = 0 with rows 0, 1, 8, 9,
16, 17 and so on, which use only banks 0 and 1, run at about half that rate. On 1,024-entry segments a bench accepts
1,000 to 1,150 updates per 1,000 cycles by UPDATES x 1000 / WALK_CYCLES. A single walk that starts with empty lane
buffers reads near the top of that range, because about 100 updates enter the buffers ahead of the banks, and walks
back to back read near 1,000.

Revolution count
================

The engine keeps its own 4-bit revolution ``cur_rev`` and the last saved 16-bit revolution count. Both are 0 after a
core reset, and no count is saved yet. Each accepted header is handled as follows, with all comparisons modulo 2^16.

.. list-table::
   :header-rows: 1

   * - Header count n
     - Saved count
     - ``cur_rev``
     - Pass requested
   * - first header after a core reset
     - loads n
     - kept
     - none
   * - n equal to the saved count
     - kept
     - kept
     - none
   * - n equal to the saved count minus one
     - kept
     - kept
     - none
   * - any other n
     - loads n
     - advances by one (mod 16)
     - clear-only pass

A repeated count, a count one step late and the first count after reset therefore never move ``cur_rev``. A jump of any
size and a restart of the front end at 0 move it by exactly one. The spoke whose header advanced ``cur_rev`` and every
later spoke carry the new value. ``REVOLUTION`` shows both values. The table gives some sequences.

A header that would advance ``cur_rev`` waits at the head of the intake until the clearing of the previous advance is
complete, that is, until a pass that started after that advance has ended. Two advances with no complete pass between
them would take a pixel from age 14 to age 0 without clearing it. Beats behind the waiting header stay in the beat
FIFO, and ``s_axis_spoke_tready`` falls once the FIFO is full. Headers that do not advance ``cur_rev`` never wait, and
with one advance per revolution no header ever waits.

.. list-table::
   :header-rows: 1

   * - Counts after a core reset
     - Advances
   * - 3, 3, 4, 4, 5
     - 2
   * - 8, 7, 8
     - 0
   * - 7, 6, 7
     - 0
   * - 5, 9
     - 1
   * - 40000, 0, 1
     - 2
   * - 65535, 0
     - 1
   * - 9, 7, 8
     - 2

Decay
=====

Factors and aging
-----------------

The sweeper ages the image in passes. The age of a pixel is (``cur_rev`` - stamp) mod 16, where ``cur_rev`` is the
value the partition received with ``sweep_start``. ``DECAY_FACTOR_a`` is an unsigned factor with eight fraction bits
(256 is 1.0, 511 is the largest).

.. list-table::
   :header-rows: 1

   * - Age
     - Full pass
     - Clear-only pass
   * - 0
     - unchanged
     - unchanged
   * - 1 to 14
     - level = min(15, floor((level x ``DECAY_FACTOR_age`` + 128) / 256)), stamp kept
     - unchanged
   * - 15
     - level = 0, stamp kept
     - level = 0, stamp kept

``cur_rev`` may advance while a pass runs. A pixel whose stamp lies after the pass's ``cur_rev``, up to and including
the partition's present ``cur_rev`` counted forward modulo 16, was written after the pass started, and the pass leaves
it unchanged. Without that rule an echo of the new revolution would have age 15 for the running pass and be cleared,
which breaks max-hold.

``DECAY_FACTOR_0`` is held and broadcast like the others, but no pass reads it.

Passes
------

* The interval timer requests a full pass at the end of every interval of max(``SWEEP_INTERVAL``, 11,264) cycles. The
  first interval begins when the partitions have finished their initialization. BIST holds the timer and starts no
  pass, and a new interval begins when BIST ends. A pass that runs when BIST starts pauses and ends after it.
* Each advance of ``cur_rev`` requests a clear-only pass.
* When no pass is running, the top starts a requested full pass if there is one, else a requested clear-only pass.
  A full pass also serves a clear-only request that waits beside it.
* All four partitions always run the same pass together.
* An interval that ends while a full pass is requested and not yet started, or is running, adds one to
  ``SWEEP_OVERRUNS``. The full pass that the ending interval requests itself is not counted, so an interval that ends
  during a clear-only pass with no full pass waiting adds nothing. Its full pass starts when the clear-only pass ends,
  and no aging is lost. Requests of one kind do not queue, so intervals that end while a full pass waits start only
  one pass.
* A write to ``SWEEP_INTERVAL`` acts on the running interval. It ends when its count reaches the new length, or in
  the next cycle if the count is already past it.

A pass reads and writes every word of the quadrant once. Without updates or readout it holds ``sweep_busy`` high for
512 cycles in every partition, and ``SWEEP_CYCLES_q`` shows that count for quadrant q's last finished pass. The
minimum interval of 11,264 cycles covers the longest pass of any valid table, as the specification (Sweep timing)
derives it, so with a valid table no pass overruns. A synthetic segment shared by every spoke is not a valid table,
and overruns under its walks are not excluded.

Raster output
=============

A frame is the whole image, 256 rows of 32 beats, 8,192 beats in all. Beat j of row Y (j = 0 to 31) holds the levels
of columns X = 8j to 8j + 7, the level of column 8j + k in ``tdata[4k+3:4k]``. Beats 0 to 15 of a row come from the west
quadrant and beats 16 to 31 from the east quadrant.

* ``m_axis_raster_tuser`` is high on beat 0 of row 0 and low on every other beat.
* ``m_axis_raster_tlast`` is high on beat 31 of every row.
* Frames follow each other with no break in the beat order. With tready held high the output gives one beat a cycle,
  also across the switch from the north to the south half and from one frame to the next, while no bank of any
  partition has granted an update or a pass step in the last 15 cycles.
* ``m_axis_raster_tvalid`` is low during the core reset and the initialization after it. The first beat after them is
  beat 0 of a new frame.
* BIST pauses the output without ending the frame. Words read before BIST may still leave while it runs, and the frame
  goes on from the same position afterwards, with the words read after BIST showing the zeroed image.
* Once tvalid is high, tvalid and tdata, tuser and tlast hold until the beat is taken.

Updates take a bank ahead of the readout, and the write of a pass step closes a later grant slot of its bank. During
a walk or a pass a quadrant's readout can therefore fall behind the output, and tvalid can then be low between beats.
The 15 cycles cover the last slot that such a grant closes and the path of the next readout word from its bank to the
pins.

A frame is not a snapshot. Each word shows its pixels as they were when the word was read in its bank, after every
update and pass step that reached that bank before the read. A bench compares a whole frame with the model only when
no update and no pass reached the partitions while the frame was read.

APB registers
=============

Access
------

The APB port follows AMBA 3 APB. A transfer has a setup phase (``apb_sel`` high, ``apb_enable`` low) and an access
phase (both high) that ends in the cycle in which ``apb_ready`` is high. ``apb_slverr`` and ``apb_rdata`` are valid in
that cycle only. The registers are 32-bit words at byte addresses that are multiples of four.

The registers live in the core domain, so every access crosses to ``clk`` and back, through two clk synchronizer
stages and then two pclk stages for the acknowledge. The access phase lasts a few pclk cycles, and at every ratio of
the two clocks at most 8 pclk periods plus 6 clk periods.

Addresses that the map does not list, including every address with ``apb_addr[1:0]`` not zero, read 0 and ignore
writes, without an error. A write to a read-only register and a read of a write-only one do the same.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CTRL
     - RW
     - 0
     - ``[0]`` ENABLE, the spoke intake runs
   * - 0x004
     - STATUS
     - RO
     - 0
     - ``[0]`` INIT_DONE, ``[1]`` IDLE, ``[2]`` BIST_BUSY, ``[3]`` BIST_DONE, ``[4]`` BIST_FAIL
   * - 0x008
     - SWEEP_INTERVAL
     - RW
     - 0
     - ``[31:0]`` interval in clk cycles, values below 11,264 act as 11,264 and read back as written
   * - 0x00C
     - REVOLUTION
     - RO
     - 0
     - ``[3:0]`` ``cur_rev``, ``[31:16]`` saved revolution count
   * - 0x010
     - BIST_CTRL
     - WO
     - 0
     - ``[0]`` START, a write of 1 starts BIST
   * - 0x014
     - BIST_FAIL_BANKS
     - RO
     - 0
     - bit 8q + b for bank b of quadrant q
   * - 0x018
     - BIST_FAIL_TOP
     - RO
     - 0
     - ``[3:0]`` table macros 0 to 3, ``[5:4]`` spoke buffers of lanes 0 and 1
   * - 0x01C
     - SECTOR_BLANK
     - RW
     - 0
     - ``[11:0]`` FIRST azimuth, ``[27:16]`` LAST azimuth, ``[31]`` ENABLE, from release 1.1 (Sector blanking)
   * - 0x020
     - UPDATES
     - RO
     - 0
     - ``[31:0]`` updates issued on both lanes, wraps
   * - 0x024
     - WALK_CYCLES
     - RO
     - 0
     - ``[31:0]`` cycles of walks, wraps
   * - 0x028
     - SWEEP_OVERRUNS
     - RO
     - 0
     - ``[15:0]`` intervals that ended with a full pass waiting or running, holds at 0xFFFF
   * - 0x030 + 4q
     - SWEEP_CYCLES_q
     - RO
     - 0
     - ``[15:0]`` cycles of ``sweep_busy`` high in quadrant q's last finished pass, holds at 0xFFFF
   * - 0x080
     - TABLE_ADDR
     - RW
     - 0
     - ``[12:0]`` table word address
   * - 0x084
     - TABLE_DATA_LO
     - RW
     - 0
     - ``[31:0]`` bits 31 to 0 of the next table word
   * - 0x088
     - TABLE_DATA_HI
     - WO
     - 0
     - ``[6:0]`` bits 38 to 32, the write commits the word
   * - 0x100 + 4k
     - THRESHOLD_k, k = 0 to 14
     - RW
     - 16(k + 1)
     - ``[7:0]`` amplitude threshold
   * - 0x140 + 4a
     - DECAY_FACTOR_a, a = 0 to 15
     - RW
     - 256
     - ``[8:0]`` factor for age a

Bits that the map does not name read 0.

Register notes
--------------

* STATUS.INIT_DONE is 1 once every partition has finished its initialization after the core reset, and stays 1 until
  the next core reset.
* STATUS.IDLE is 1 when the intake holds no beat, no spoke waits in a spoke-buffer slot, the walker has no segment and
  no update that the walker has issued still waits in a partition or in a bank pipeline. A spoke that is partly taken
  does not hold IDLE low once its beats have left the beat FIFO, whatever ENABLE is. A header still in the beat FIFO,
  a held one included, holds IDLE low.
* STATUS.BIST_DONE rises when BIST and the re-initialization after it have ended, and holds until the next START or
  core reset. STATUS.BIST_FAIL is the OR of every bit of BIST_FAIL_BANKS and BIST_FAIL_TOP, valid with BIST_DONE.
* UPDATES counts every update the walker issues, zero echoes included.
* WALK_CYCLES adds, for each segment, the cycles from its first update issue to its last, both included. A
  1,024-entry segment walked at two updates a cycle adds 512. UPDATES x 1000 / WALK_CYCLES is the update rate inside
  walks.
* A write to TABLE_DATA_HI stores {``TABLE_DATA_HI[6:0]``, ``TABLE_DATA_LO``} at TABLE_ADDR and then adds one to
  TABLE_ADDR (8191 wraps to 0). TABLE_DATA_LO reads back what was written, not the table.
* A write to DECAY_FACTOR_a is passed to all four partitions on ``cfg_valid``. The partitions' copies reset to 256.
* The counters UPDATES, WALK_CYCLES, SWEEP_OVERRUNS and SWEEP_CYCLES_q are cleared only by the core reset.
* SECTOR_BLANK is cleared by the core reset, not by the APB reset. After a core reset every spoke writes the image
  until software sets ENABLE again.

Refused writes
--------------

A write to TABLE_DATA_HI, and a write of 1 to BIST_CTRL.START, is accepted only while STATUS.IDLE is 1, CTRL.ENABLE is
0 and STATUS.BIST_BUSY is 0. Otherwise it completes with ``apb_slverr`` and has no effect, so the table, TABLE_ADDR and
the BIST state stay as they were. This keeps a table load or BIST from changing the macros under a walk or a BIST
run. A write of 0 to BIST_CTRL does nothing and is never refused.

BIST
====

A START write runs March C- on every SRAM macro of the engine, the 32 bank macros, the four table macros and both
spoke buffers. During BIST the spoke input is stopped and the raster output paused, as listed under Spoke input and
Raster output, and no sweep pass starts. Afterwards every macro holds zero, the partitions run their initialization
again, and then STATUS.BIST_DONE rises. A spoke that is partly taken when BIST starts is dropped. The tables must be
loaded again before the next spoke, and every complete spoke after that is walked as after a core reset. A BIST run
takes about 21,000 clk cycles, set by the table macros, and a bench allows up to 30,000.

Software starts BIST as follows.

#. Write 0 to CTRL.ENABLE.
#. Read STATUS until IDLE is 1. IDLE waits for every update of the spokes already taken to be written in its bank.
#. Write 1 to BIST_CTRL.START. With ENABLE at 0 and no other write in between, this write is accepted. A START written
   while IDLE is 0 is refused with ``apb_slverr`` and has no effect, as listed under Refused writes.
#. Read STATUS until BIST_DONE is 1.

Every pixel is then 0. The raster output may still carry words that were read before BIST, at most two in the output
registers and 32 of each side in the merge FIFOs and on their way to them. Of the beats that leave after a read that
shows BIST_DONE at 1, the first 66 may therefore show the image from before BIST, and every later beat is 0 for as
long as ENABLE stays 0.

At the partition, ``bist_start`` is a one-cycle pulse. The top sends it only when the partition holds no update. Every
update credit has been returned, no bank queue holds an update and every update granted in a bank has made its SRAM
write. Readout words and sweep steps may be in flight. The partition finishes the granted ones before its run and
continues the readout and a running pass from their next word after the re-initialization. ``bist_done`` falls with
``bist_start`` and rises after the partition's run and re-initialization. ``bist_fail[b]`` is sticky for bank macro b
during the run and is valid with ``bist_done``.

Resets
======

Each domain has its own reset. ``rst_n`` and ``presetn`` may be asserted at any time, asynchronously to both clocks.
Each passes a two-flop synchronizer and a distribution register in its own domain, and the partitions register the
core reset once more. In test_mode the reset ports drive the logic directly.

The APB bridge keeps each of its sides blocked during its own domain's reset, during the other domain's reset as
synchronized into it, and until the echo of its own domain's reset has come back from the other side. A blocked side
clears its toggle. The pclk side answers every access with ``apb_slverr`` while it is blocked.

Core reset alone
----------------

A core reset clears everything on ``clk``. That includes the register file, the counters, ``cur_rev`` and the saved
count, the intake, the walker, the merge and the partitions. It does not clear the table macros or the spoke buffers.

* While it is active, ``s_axis_spoke_tready`` and ``m_axis_raster_tvalid`` are low, and every APB access completes
  with ``apb_slverr`` and has no effect.
* A spoke in progress is dropped. After the reset the intake drops data beats until a header.
* A raster frame in progress is dropped. The first beat after the initialization is beat 0 of a new frame.
* When it ends, each partition writes zero to every pixel and then returns its credits. STATUS.INIT_DONE rises within
  1,000 clk cycles of the release of ``rst_n``, and spokes and raster beats wait for it. APB accesses are served during
  the initialization.
* An APB access in flight completes with ``apb_slverr`` unless it had already completed. No access is carried out
  twice.

APB reset alone
---------------

An APB reset clears both sides of the bridge and nothing else. The register contents, the image and all spoke and
raster traffic are not touched.

* While it is active every access completes with ``apb_slverr`` and has no effect.
* An access that was in flight when the reset reached the bridge completes with ``apb_slverr`` and has taken effect
  once or not at all. It is never carried out after the reset.

Both resets
-----------

Both resets together act as the core reset. Either reset may start or end in any cycle of the other, and the outcome
is that of the two resets one after the other.

First access after a reset
--------------------------

An APB access whose setup phase holds the release of either reset completes with ``apb_slverr`` and has no effect,
because the bridge is still blocked. So does an access set up in the next pclk cycle after the APB reset, since the
echo keeps the pclk side blocked for several more cycles. After the core reset, an access set up in the next pclk
cycle may be refused or served, by the phase of the release against pclk. An access that begins eight pclk periods or
more after the later release is served. An access in between is either refused with ``apb_slverr`` or served, never
both, and a refused access has no effect. The longest wait is that of the APB reset, whose release passes the pclk
synchronizer and distribution register, the clk synchronizer and the pclk synchronizer of the echo, about six pclk
periods.

The first spoke beat after the core reset is taken once STATUS.INIT_DONE is 1, and the first raster beat is beat 0 of
a frame.

Minimum length
--------------

Each reset must be held low for at least four pclk periods, 40 ns, which is 45 clk cycles. Both clocks must run
throughout, and a pclk period must hold at least three clk periods. Without resets the APB handshake works at any
ratio of the two clocks, and pclk may stop between accesses, since nothing is in flight after ``apb_ready``.

The binding case is the core reset alone with an APB transfer in flight and both toggles at 1. The pclk side must
sample the core reset low on two clean edges. It is blocked after the first and clears its request toggle at the
second, a full pclk period before its view of the reset can end. The cleared toggle passes the two clk stages of its
synchronizer in that period. Only after it can the echo of the release unblock the core side, which then sees no
request. The count runs from the first clk edge that samples ``rst_n`` low.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - the held length loses up to one clk period to sampling at the core synchronizer
     - 1 clk
   * - two clean pclk edges inside the synchronized core reset, with a metastable edge at either end
     - 3 pclk
   * - the cleared request toggle passes the clk synchronizer, inside the last of those pclk periods
     - 0
   * - total
     - 3 pclk + 1 clk = 30.9 ns

The APB reset alone needs less. The pclk side clears its toggle at the first edge of its reset, and the core side,
blocked by its synchronized copy, must stay blocked one pclk period and two clk periods longer, which a reset of two
pclk periods gives. Rounded up to whole pclk periods with one period of margin, both resets take four.

The other stages delay the start and the end of a reset alike, so they set its latency and not its length. A core
reset clears the last flop at the fifth clk edge after ``rst_n`` is sampled low, after the synchronizer (two edges), the
distribution register (one), the partition's edge register (one) and the flop's own edge. Flops behind a closed clock
gate are cleared on that same edge, because the gate's enable includes the reset and its latch is open while ``clk``
is low. The pclk side is cleared at the fourth pclk edge, after the synchronizer (two), the distribution register (one)
and its own edge. On release the same edges pass before the logic runs.

Where requests meet
===================

The table lists every place where two requests can reach one address or resource, with the outcome or a statement that
the order is free. A bench that meets a free order accepts every listed outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - update, readout and sweep reach one bank word in one cycle
     - The bank grants them one a cycle in the order update, readout, sweep. The readout shows the update, and the
       sweep leaves the updated pixels alone, since their stamp is current.
   * - updates, a readout and a pass step on one word in different cycles
     - Each sees every operation that reached the bank before it. Whether a spoke's update reaches a word before or
       after the pass does is free. Either way the pixel ends with max(level, e) or max(aged level, e) and stamp R.
   * - back-to-back updates to one word or one pixel
     - Both apply in arrival order, through forwarding. No update is lost.
   * - both lanes of a cycle to one word
     - Both apply as one bank operation. For one pixel the level is max(level, e0, e1).
   * - both lanes into one bank for many cycles
     - Both lanes wait for credits and the walk slows to the bank's rate. No update is lost or reordered within a lane.
   * - readout words of one quadrant in banks that are busy with updates
     - The readout waits for each grant in turn, and every bank returns a word after the same latency, so the raster
       order holds. A bank that takes a new word every second cycle, the bank rule's limit, grants the readout
       nothing until that stream ends.
   * - readout words of one quadrant behind the pass steps of a running pass
     - Each pass step closes a later grant slot of its bank, and the readout waits for each grant in turn, so it gives
       fewer than one word a cycle. The specification (Readout) gives the rate that the partition bench measures
       (``+test=workload``). The raster order holds, and Raster output states when the output gives one beat a cycle.
   * - table load or BIST START while not idle or while enabled
     - ``apb_slverr``, no effect.
   * - BIST START right after the last spoke of a walk, with ENABLE at 0
     - ``apb_slverr`` and no effect until IDLE is 1, which waits until every update of the walk has been written in its
       bank. A START accepted then leaves every pixel at 0.
   * - BIST START or a TABLE_DATA_HI write while BIST runs
     - ``apb_slverr``, no effect.
   * - any APB access during either reset
     - ``apb_slverr``, read data 0, no effect.
   * - a THRESHOLD write while a spoke's beats are taken
     - Each beat is quantized with the old or the new thresholds. Beats taken before the write's setup phase use the
       old value, beats taken after the cycle in which ``apb_ready`` is high use the new one, and in between the order
       is free.
   * - a DECAY_FACTOR write during a pass
     - Which words of that pass use the new factor is free. Every later pass uses it.
   * - a SECTOR_BLANK write while a header beat is taken
     - By the rule of Sector blanking. For a header taken during the write's access phase, whether the old or the new
       value judges the spoke is free. The spoke is never split.
   * - a SECTOR_BLANK write during a spoke's data beats
     - The spoke keeps the judgment of its header.
   * - a blanked header that would advance ``cur_rev`` while the previous clearing pass runs
     - It waits at the head of the intake like any such header, and ``cur_rev`` moves as it leaves.
   * - a blanked spoke while both spoke-buffer slots wait to be walked
     - Its beats are taken and leave the intake one a cycle. The slots and the walk are not touched.
   * - a header count that repeats, is one behind, jumps or restarts
     - By the table of Revolution count. ``cur_rev`` moves by one at most per header.
   * - an advance of ``cur_rev`` during a pass
     - The running pass keeps its own ``cur_rev`` and leaves pixels with the new stamp alone. A clear-only pass
       follows.
   * - a second advance before a pass that started after the first one has ended
     - The second header waits at the head of the intake until that pass has ended.
   * - a sweep interval that ends during a pass
     - One overrun if the pass is a full pass or a full pass waits. The full pass that the interval requests itself
       is not counted, so an end during a clear-only pass with no full pass waiting adds none. The next full pass
       starts when the running pass ends.
   * - a header while both spoke-buffer slots wait to be walked
     - ``s_axis_spoke_tready`` falls once the beat FIFO is full and rises when a slot has been walked. No beat is lost.
   * - the first APB access after a reset ends
     - ``apb_slverr`` and no effect if its setup phase holds the release, or is the next pclk cycle after the APB
       reset. Set up in the next pclk cycle after the core reset, refused or served by the phase of the release.
       Served from eight pclk periods on, by Resets.
   * - the first spoke beat after the core reset ends
     - Not taken before STATUS.INIT_DONE. Beats before a header are ignored.
   * - the first raster beat after the core reset
     - Beat 0 of a new frame, with tuser.
   * - BIST while a frame is being read
     - The frame pauses and goes on from the same beat after BIST.

Credit interfaces of the partition
==================================

Both flow-controlled partition interfaces use credits, so any number of register stages may sit on their wires.

Updates
-------

The top keeps a credit counter per partition and lane, cleared by the core reset. After its initialization a partition
returns 16 credits on each lane, at most one per lane per cycle. The top sends an update on lane i to a partition only
while that counter is non-zero, and each update spends one credit. The partition pulses ``upd_credit[i]`` once for each
lane i update that leaves its lane buffer, whether it moves into its bank's queue, is dropped for a zero echo or is
folded into the lane 0 update of the same cycle. A returned credit therefore does not mean that the update has been
written. The top takes a partition as initialized once it has returned its first credit.

The partition returns its credits only after the initialization that follows the core reset. The initialization
after BIST returns none, and the top's counters hold at 16 in any case.

Raster
------

The merge holds two side FIFOs of 32 slots. The west FIFO takes the NW words of rows 0 to 127 and then the SW words of
rows 128 to 255, and the east FIFO takes NE and then SE likewise. Each side therefore receives 4,096 words a frame, and
its word of sequence number k (0 to 4095) uses slot k mod 32.

The partition's readout credit counter resets to 0, and every credit comes from the merge as one ``ras_credit`` pulse,
at most one per quadrant per cycle.

* After the core reset, once all four partitions are initialized, the merge grants sequence 0 to 31 of each side, so NW
  and NE receive 32 credits each.
* When the merge reads the slot of sequence k, it grants the slot's next use, sequence k + 32 modulo 4096, to the
  north quadrant of that side if that sequence is below 2048 and to the south quadrant otherwise.

Each ``ras_valid`` word spends one credit. The partition sends its words in the quadrant's raster order, rows 0 to 127
and word columns 0 to 15, and runs on for as long as it holds credits. A quadrant's j-th word of a frame therefore
always lands in slot j mod 32 of its side.

The readout keeps its position and its credits through BIST and goes on from the same word after the
re-initialization. Only the core reset sets it back to word 0 with no credits, together with the merge.

Sweep control
-------------

The top sends ``sweep_start`` to all four partitions in the same cycle. It sends the next one only after the
``sweep_busy`` of every partition has risen for the previous pass and fallen again. ``sweep_clear`` and ``cur_rev`` are
sampled with ``sweep_start``, and a step of ``cur_rev`` reaches the partitions no later than the start of the
clear-only pass that it requested. ``sweep_busy`` is high from the cycle after the pass's first SRAM read through the
second cycle after its last, so it is high for the read span plus one cycle. An idle pass holds it high for exactly 512
cycles.
