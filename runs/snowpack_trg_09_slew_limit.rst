Top: the slew limit, the SRAM pins and the row channels' mouths
===============================================================

Release 1.1 held every net of the top to 0.5 ns of transition, the default
limit of the SRAM's timing view, which had been taken for the SRAM's address
and mask pins and then kept design-wide. These runs find what that limit
cost, hold the SRAM inputs to their own limit at the pin, and choose the
design-wide limit from measured area, power, hold cells and overflow.

Where the cells went
--------------------

``make cell-classes`` on the release 1.1 build (commit ``d1d7132``, with the
sign-off command's tt parasitics and the activity of the idle ratio check)
sorts every instance of the top's final database by class. The flow added
12,920 repair buffers and inverters, 12,214 of them from slew and load repair
(``rebuffer`` and ``load_slew``), and rebuilt 4,119 cells of logic. The
largest classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Workload (mW)
   * - SRAM write data
     - 1,164
     - 9,484
     - 3.044
   * - Read data to the east port
     - 1,625
     - 11,306
     - 0.196
   * - Record FIFO's own nets
     - 2,163
     - 12,867
     - 0.074
   * - Write crossbar's own nets
     - 1,330
     - 7,011
     - 0.858
   * - Sample control's own nets
     - 1,109
     - 6,949
     - 0.038
   * - Scan enable tree
     - 991
     - 6,705
     - 0
   * - Crossbar to the banks
     - 392
     - 2,366
     - 0.624
   * - SRAM address
     - 405
     - 3,293
     - 0.550
   * - Record words to the crossbar
     - 308
     - 2,305
     - 0.449
   * - All repair buffers
     - 12,920
     - 84,544
     - 6.884

Every class buffers long nets, and most of them toggle rarely, so the cells
cost area and leakage more than power. The write data to the SRAMs is the
exception. All eight banks' write registers stand in the spine beside the
crossbar (x 920 to 1,344 um), not beside their banks, so each write data bit
runs up to 1.6 mm to its SRAM pin and switches on every write.

The SRAM inputs at the pin
--------------------------

The flow's copy of the SRAM's Liberty now gives every input pin the view's
own ``default_max_transition`` of 0.5 ns, in place of the 0.04 ns on the
address and mask pins that no cell meets, so repair holds them there whatever
the design-wide limit. A first trial at 1.5 ns that held only the address and
mask pins this way left the write data pins up to 0.79 ns (129 pins over
0.5 ns in the flow's extraction), because repair does not apply a library's
default limit.

The new check ``make sram-pin-slew`` measures every SRAM input at ss on the
sign-off command's parasitics and fails on a pin over the view's limit. On
release 1.1 its worst pin was ``banks[4]`` ``addr0[6]`` at 0.403 ns. It failed
with the limit set to 0.05 ns (432 pins over) and with the SPEF missing
(record ``checks_05_cell_classes_sram_slew``). The tied ``web0`` and
``wmask0`` pins of every bank carry no arrival and are counted apart.

Design-wide limit
-----------------

Each trial ran the top from synthesis to GDS with four threads on the
partition's release views. Power is the class report's, on the flow's own
extraction with the release 1.1 activity, which the timer carries through the
new buffers. It is comparable between trials, not with sign-off figures.
Cell area counts the standard cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Limit (ns)
     - Other settings
     - Cells
     - Cell area (um2)
     - Slew buffers
     - Hold cells
     - Overflow (tracks)
     - Workload (mW)
     - Idle (mW)
     - Synthesized logic (mW)
   * - 0.5
     - release 1.1
     - 36,949
     - 397,883
     - 12,214
     - 1,117
     - 1
     - 23.95
     - 6.00
     - 9.97
   * - 0.75
     - capture clock moved
     - 30,199
     - 350,178
     - 8,236
     - 495
     - 5
     - 25.03
     - 6.23
     - 10.77
   * - 1.0
     - capture clock moved
     - 28,622
     - 332,000
     - 6,037
     - 823
     - 27
     - 23.03
     - 6.69
     - 10.78
   * - 1.5
     - none
     - 27,329
     - 323,371
     - 3,885
     - 1,879
     - 4
     - 22.52
     - 6.12
     - 11.29
   * - 1.5
     - capture clock moved
     - 28,263
     - 331,826
     - 3,990
     - 2,771
     - 10
     - 23.35
     - 6.24
     - 11.31

The limit is 1.0 ns. It removes half the slew buffers and 17% of the cell
area. At 1.5 ns the synthesized logic's internal power rose by 1.3 mW against
0.8 mW at 1.0 ns, since it sees the slower edges, and hold cells rose to
between 1,900 and 2,800, with the scan shift paths of the record FIFO taking
most of them, for no saving of power beyond 1.0 ns that these trials can
resolve. The 0.75 ns trial saved less area and no power. The spread between
trials of one limit with other settings changed is about 1 mW of workload
power, so the figures above rank the limits only roughly; the release run
gives the measured figure of the chosen layout.

Overflow at the read channel's mouth
------------------------------------

At 1.0 ns the global route ended with 23 to 34 tracks of overflow in three
trials, against 1 in release 1.1. Every overflowing edge lay in the read
channel between bank rows 1 and 2, horizontal on met1 and met3, within 45 um
east of the 80 um mouth blockage (x 1,166 to 1,207 um, y 959 to 1,055 um).
The cells there were the write registers of banks 4 and 7 (49 of 71), and the
nets through those edges were their write data and the crossbar's spine
registers feeding them. The placement puts the far banks' write registers as
near the crossbar as the blockage allows, and at 1.0 ns their long nets to
the SRAM pins of rows 2 and 3 run unbuffered along the read channel first.

.. list-table::
   :header-rows: 1

   * - Trial at 1.0 ns
     - Overflow (tracks)
     - Where
   * - Mouth blockage 80 um (as released)
     - 27
     - read channel, x 1,166 to 1,207 um
   * - Write registers held by a region beside each bank's write pins, 30 um deep
     - 66
     - write channels at the west column's write pins
   * - As above, the region reaching 220 um further east
     - 149
     - as above
   * - As above, 40 um deep
     - 272
     - as above
   * - Placement density 0.50 in place of 0.55
     - 33
     - read channel
   * - Mouth blockage 120 um
     - 8
     - read channel, x 1,200 um
   * - Mouth blockage 140 um
     - 18
     - read channel, x 1,221 to 1,304 um
   * - Mouth blockage 160 um
     - 13
     - read channel, x 1,249 to 1,256 um

Holding the write registers beside their banks, as the plan has them, moves
the crossing into the write channels, whose first 300 um already carry the
west bank's pin access and the through nets to the east column, and it
overflowed more. A mouth blockage of 120 um keeps the registers out of the
stretch where the channel's nets turn out of the spine, and is kept. Deeper
blockages move the crowd along with their edge. The overflow that stays is in
``signoff/pending`` as ``top_global_route``, with the figure of the release
run.

Sign-off extraction
-------------------

The sign-off command's slow corner takes the maximum RC, and on long nets its
slews came out 19 to 28% above the flow's own extraction. At 0.5 ns that
margin was hidden by the tighter limit. At 1.0 ns two nets failed the
sign-off slew check while the flow saw none: a hold buffer (``clkbuf_1``)
at the partition pin ``rec_data[28]`` driving 250 um (0.90 ns in the flow,
1.08 ns in sign-off), and one driving the port ``rd_rsp_data[14]`` over 280 um
(0.79 and 1.01 ns). Repair after routing does not size hold buffers. The
step after routing that sized clock drivers now also sizes every signal
driver whose loads or port see over 70% of the limit (``SIGNAL_SLEW_SHARE``);
in the release run it sized 44 drivers and routed 141 nets again.

Not checked
-----------

The trials' power was not measured on their own gate-level activity, and
only the chosen layout had a whole sign-off run (record ``release_1_2``). The
trials with regions were judged at global route only and were not routed in
detail. The 1.5 ns trial did not get the later fixes (the bounded tree, the
early-clock bound of the capture registers and the signal sizing).
