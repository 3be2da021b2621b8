Metal revision 2: POP_EMPTY from the top's spares
=================================================

Revision 2 is the first change of function after the base masks. A ``POP``
that finds ``RECORD_VALID`` at 0 sets ``POP_EMPTY`` (``STATUS`` bit 7) and
``ERROR``, ``CLEAR_ERROR`` and ``rst_reg_n`` clear both, and ``ID`` reads
0x54524732. The base layers are release 1.4's top (commit ``137cf52``), cell
for cell, and the change is wires and vias on ten spare cells and two
revision tie cells. The runs below were made on a copy of the build of
release 1.4. The release run's figures are in record ``release_1_5``.

Sources
-------

The frozen RTL, bench and scripts stay as release 1.4's. ``eco/revision_2/
rtl.patch`` holds revision 2's RTL (a ``pop_empty`` register in
``register_file.v`` and ``REVISION`` 2), its bench and the model's constants,
and ``make eco-rtl`` applies it to a copy in ``build/eco_src/revision_2/``.
The synthesis of that copy (``make eco-synth``) is the reference for
equivalence. The flop keeps its RTL name ``pop_empty`` in the synthesized
netlist, and the ECO names the spare flop's output net
``u_register_file.pop_empty``.

Mapping onto spares
-------------------

The logic is written against the base netlist's own nets, found by tracing
the cones of ``ERROR``, ``RECORD_VALID``, ``pop_toggle`` and ``reg_rdata[6]``
and ``[7]``: ``net4946`` is the ``CONTROL`` write, ``net11295`` the buffered
``reg_wdata[3]``, ``_02501_`` the inverted ``CLEAR_ERROR`` bit, ``_13853_``
the old next state of ``ERROR``, ``net5184`` a read that returns data,
``_08733_`` the ``STATUS`` address decode and ``antnet14690`` the old next
state of ``reg_rdata[7]``. Equivalence with the synthesis of revision 2
confirms each reading.

The control flops sit near (700, 1600) um. Cluster c46, 85 um away, has the
spare flop 100 um from the driver of ``clknet_leaf_6_clk_reg`` and 40 um
from a ``scan_en`` buffer, so it takes everything but the read data mux,
which goes to cluster c03 beside ``reg_rdata[7]`` at (610, 1839) um.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Function
     - Connections
   * - ``spare_c46_nand2_0``
     - c46
     - inverted ``POP`` bit
     - A ``net11295``, B ``net4946``, Y ``pop_request_n``
   * - ``spare_c46_nor2_0``
     - c46
     - ``POP`` that finds no record
     - A ``pop_request_n``, B ``record_valid``, Y ``empty_pop``
   * - ``spare_c46_a21oi``
     - c46
     - inverted next state of ``POP_EMPTY``
     - A1 ``pop_empty``, A2 ``_02501_``, B1 ``empty_pop``, Y
       ``pop_empty_next_n``
   * - ``spare_c46_inv``
     - c46
     - next state of ``POP_EMPTY``
     - A ``pop_empty_next_n``, Y ``pop_empty_next``
   * - ``spare_c46_flop``
     - c46
     - ``POP_EMPTY``
     - D ``pop_empty_next``, CLK ``clknet_leaf_6_clk_reg``, RESET_B
       ``net6905`` (``ERROR``'s), SCD ``u_register_file.error``, SCE
       ``net10376``, Q ``pop_empty``
   * - ``spare_c46_buf``
     - c46
     - ``POP_EMPTY`` towards the read data
     - A ``pop_empty``, X ``pop_empty_buffered``
   * - ``spare_c46_tie``
     - c46
     - high level
     - HI ``spare_c46_high`` (LO still ties the cluster's unused inputs)
   * - ``spare_c46_mux2``
     - c46
     - next state of ``ERROR``
     - A0 ``_13853_``, A1 ``spare_c46_high``, S ``empty_pop``, X
       ``error_next`` to ``ERROR``'s D
   * - ``spare_c46_nand2_1``
     - c46
     - inverted ``STATUS`` read
     - A ``net5184``, B ``_08733_``, Y ``status_read_n``
   * - ``spare_c03_mux2``
     - c03
     - ``STATUS`` bit 7 into the read data
     - A0 ``pop_empty_buffered``, A1 ``antnet14690``, S ``status_read_n``,
       X ``read_data_next_7`` to ``reg_rdata[7]``'s D

Nets without a prefix above are ``u_register_file.*``. The flop joins chain
10 by the change list's ``chain`` line: ``arm_requested``'s scan input moves
from ``ERROR``'s output to ``POP_EMPTY``'s, so the chain runs ``ERROR``,
``POP_EMPTY``, ``ARM_REQUESTED`` and grows from 523 to 524 registers. The
change list is ``eco/revision_2/changes``, written by hand.

Runs
----

The first layout had the flop's output drive the mux in c03 directly. Its
sign-off failed only the slew limit::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 4 pins over; worst spare_c03_mux2/A0 1.197 ns (at most 1),
        u_register_file.arm_requested$_DFF_PP0_/SCD 1.197 ns (at most 1)

The ``sdfrtp_1`` drove 533 um of wire. The cluster's ``buf_8`` now drives
the 424 um to c03, and the flop's own net is 144 um. The second layout
passed every layout check:

.. code-block:: text

    eco: 10 spare cells used
    eco: 28 nets with changed pins, 0 to reroute, 16 wires removed (3.1 s)
    eco: detailed route done with 0 violations (4.5 s)
    eco: done in 4.9 s
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  antenna      1 of 1 items passed
    PASS  frozen       9 of 9 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed

``frozen`` gave 0 cells added, removed, resized or moved and 30 nets
rerouted, and ``rtl`` passed against revision 2's RTL (35 of 20,710 compare
points rest on random cycles, as in release 1.4). The whole target took
about 40 s, 4.9 s of it in the layout session.

Timing before and after, from the sign-off runs' reports (base: release
1.4's run; after: the second layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision 2
   * - Setup at ss, design (``clk_sample``)
     - +1.590 ns
     - +1.590 ns
   * - Hold at ff, design
     - +0.098 ns
     - +0.098 ns
   * - ``clk_reg`` setup at ss, register file and its ports
     - +3.364 ns (``reg_addr[3]`` to ``reg_rdata[6]``)
     - +2.938 ns (``reg_addr[3]`` to ``reg_rdata[7]``, through the new mux)
   * - ``clk_reg`` hold at ff, register file and its ports
     - +0.163 ns
     - +0.163 ns
   * - Worst new path, setup at ss
     - 
     - +2.938 ns, ``reg_addr[3]`` to ``reg_rdata[7]``
   * - Worst new path, hold at ff
     - 
     - +0.368 ns, ``POP_EMPTY`` to itself

New paths are those ending at ``POP_EMPTY``, ``ERROR``'s and
``reg_rdata[7]``'s D, ``ARM_REQUESTED``'s scan input, or starting at
``POP_EMPTY``. In ``shift`` the new hop from ``ERROR`` has 1.312 ns of hold
at ss and the flop's reset recovery 22.6 ns.

Base digest
-----------

``eco/revision_2/base_digest.txt`` holds the digest of release 1.4's base
top, taken by ``flow/check/def_digest.py`` from the final DEF of a clean
build of ``137cf52``: the die area, rows, cells with their places (fill
cells among them), pins, blockages, the grid's special wires and the signal
wires, section by section. The build that the ECO ran on gave the same
digest in every section (layout ``fd54abe1e7c0...``). ``make base-digest``
compares them in ``make signoff``, and a cell moved by one site fails it.

Bench of revision 2
-------------------

The bench keeps its twelve runs, the most that the sign-off command allows,
and the cases of the change run inside them: an empty ``POP`` after arm with
the FIFO empty, ``CLEAR_ERROR`` alone, and ``CLEAR_ERROR`` with an empty
``POP`` in ``control``; a second ``POP`` two cycles after one that popped a
record, with the next record complete but not yet copied, in
``qualifiers``; a ``POP`` that finds a record in every run that pops; a
refused write in ``control`` and ``resets``; ``rst_reg_n``, a ``POP`` once
``SAMPLE_RESET`` reads 1, and a ``POP`` at the first ``clk_reg`` edge of a
sample reset in ``resets``. Two existing checks change, where the change
reaches them:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 1
     - Revision 2
     - Reason
   * - ``ID_VALUE`` in ``snowpack_trg_tb_ports.svh``
     - 0x54524731
     - 0x54524732
     - ``METAL_REVISION`` reads 2
   * - ``check_registers``, after ``POP``, ``DISARM`` and ``ARM`` with
       ``DISARM`` while idle
     - ``STATUS[6:0]`` is 0
     - after the ``POP``, ``STATUS[7:0]`` is 0x88 (``POP_EMPTY`` and
       ``ERROR``); after ``CLEAR_ERROR`` it is 0; after the other two writes
       ``STATUS[7:0]`` is 0
     - the empty ``POP`` now sets ``ERROR``, which the check read; clearing
       it first keeps the other two writes checked, now over eight bits

No check was removed or weakened. On revision 1's RTL the revision 2 bench
fails every run at the ``ID`` check, and its new checks fail in
``control``, ``qualifiers`` and ``resets``. The checks that revision 1
cannot trip were each seen to fail on a fault planted in a scratch copy of
the RTL, such as ``CLEAR_ERROR`` left off ``pop_empty`` or ``pop_empty``
without its reset.

Mutants of revision 2
---------------------

The bench of revision 2 passed (16 of 16) and kept the coverage bars (1,076
of 1,076 lines, 468 of 477 branches, against 1,071 and 465 of 474). Its full
mutant draw failed in three runs, at 25 of 30 against 26. Every mutant that
the base bench catches is caught, and the draw is the same. The difference
is mutant 15 (``u_sample_control.state[2]`` stuck at 0 in the compare of the
``STATE_RUN`` case item), which release 1.4's run proved equivalent in 8.3
s. On revision 2's RTL the command's proof runs under ``prlimit --cpu=20``
and did not finish. The same ABC command, run on a copy of its input without
the limit, ended with::

    Networks are equivalent.  Time =   583.70 sec
    proof15: 610.57 s wall, 609.17 s user

No input can show the mutant, since state code 7 is never reached.
``make state-proof`` proves that with Yosys's SAT solver over every input and
state, and fails on the mutant of bit 0, which state 2 reaches. The item is a
``tool:`` row of the revision 2 configuration in ``signoff/pending``.
Mutant 102 (``u_channel1.u_state.distance`` never reset) is also undecided
there, and the control draw passes with 16 of 20.

Survivor 103 (``u_channel0.u_state.distance`` never reset) can't be shown by
a legal input. ``distance`` reaches an output only through
``distance_before`` and ``head_width``, which the qualifier reads only in a
lane that is the word's first A crossing. ``started`` is 0 after every reset
and disarm, and while it is 0 those crossings are forced to 0. The first
valid word then writes ``distance`` to 65535 on the same edge that
``started`` rises, so the reset value never meets a crossing. ``scan_en``
does not change this.

Not run
-------

The revision 2 bench was not run on the base layout, where it fails by
design. No ATPG was run.
