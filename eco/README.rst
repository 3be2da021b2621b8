ECOs
====

An ECO changes a routed level in metal alone. The frozen level keeps its RTL
and scripts, so ``make`` still rebuilds its database, and the ECO runs as a
script on that database. Each ECO has a folder here, named after it, which
holds:

* ``changes``, the change list that the layout session applies.
* ``rtl.patch``, where the ECO changes function. It is a unified diff against
  ``rtl/``, ``tb/``, ``designs/``, ``tests/cases/`` and ``model/`` (for
  ``patch -p1``), and is applied to a copy of those folders, never to the
  repository.
* ``base_digest.txt``, where the change list names the base's own nets. It
  holds the digest of the base layout's final DEF that the list was written
  against (``flow/check/def_digest.py``).

An ECO that changes function also has a sign-off configuration of its own,
``signoff.toml`` in its folder, which ``signoff run`` takes from the
repository's root.

The three ECOs in this folder were written for the layouts of release 1.6 and
run only at its commit, 7139c83, where their sign-off configurations stood in
``signoff/`` as ``snowpack_trg_revision_2.toml`` and
``snowpack_trg_100_revision_trial.toml``. Their change lists name nets of
those layouts, and ``revision_2``'s patch applies to that commit's ``rtl/``
and ``tb/``. The current layouts of both grades carry revision 2's function
in their RTL, so neither the build nor CI runs these ECOs.

Change list
-----------

A change list is read line by line. A ``#`` starts a comment, and every line
that is not empty must be one of the changes below, or the session stops
before it reads the layout. Names are written as in the netlist (a bus bit as
``bits[0]``). A name that matches nothing stops the session.

.. list-table::
   :header-rows: 1

   * - Line
     - Change
   * - ``level NAME``
     - Stops the session unless the layout is of level ``NAME``.
   * - ``revision BIT VALUE``
     - Sets bit ``BIT`` (0 to 3) of the metal revision field to ``VALUE`` by
       moving the bit's net to the HI (1) or LO (0) output of its own tie
       cell, ``u_register_file.u_metal_revision.bits[BIT].u_tie``.
   * - ``tie CELL VALUE``
     - Moves the net on the tie cell ``CELL`` to its HI (1) or LO (0) output.
   * - ``net NAME``
     - Creates a net.
   * - ``connect CELL PIN NET``
     - Connects a pin that is free, such as a spare cell's output.
   * - ``disconnect CELL PIN``
     - Takes a pin off its net, such as a spare cell's input off
       ``spare_cNN_low``.
   * - ``reroute NET``
     - Removes the wires of a signal net, which is then routed again along
       its global route.
   * - ``spare CELL FUNCTION``
     - Declares a spare cell that the ECO uses, with its function in the
       change as free text. The session stops if the pins of a spare change
       that no ``spare`` line lists, or if a listed spare keeps all its pins.
   * - ``chain CELL AFTER``
     - Joins the flop ``CELL`` to the scan chain right after the register
       ``AFTER``. ``CELL`` takes the scan input of the register that followed
       ``AFTER``, that register's scan input takes ``CELL``'s output, and
       ``CELL``'s scan enable joins that register's. ``CELL``'s output must be
       connected first. The chain table gets one more register on that chain.

A ``revision`` or ``tie`` line stops the session when the cell already gives
the value asked for, and the net that leaves the asked output, if any, takes
the other one. Changes are applied in the order written, so a pin is
disconnected before it is connected elsewhere. Spare cells stand in clusters
(``spare_cNN_KIND``), placed and fixed, with every input on the cluster's
``spare_cNN_low``. Their places are in ``LEVEL_spares.csv`` beside the final
layout. A spare's input is disconnected from ``spare_cNN_low`` before it is
connected elsewhere, and the inputs that an ECO leaves alone stay tied low. A
``chain`` line follows the chain from the new flop to its scan output port
and stops at a partition's scan input, so a chain that passes through a
partition can't take a flop after that point.

Running an ECO
--------------

Build the level to its final stage first. Then run, for example at commit
7139c83:

.. code-block:: sh

   make eco-synth LEVEL=snowpack_trg ECO=revision_2
   make eco LEVEL=snowpack_trg ECO=revision_2
   signoff run signoff/snowpack_trg_revision_2.toml

``make eco-rtl`` copies ``rtl/``, ``tb/`` and ``designs/`` to
``build/eco_src/ECO/``, applies the patch (it fails if any hunk does not
apply) and points the copied design descriptions at the copied files.
``make eco-synth`` makes the copy in the same way and synthesizes the level
from it. Its netlist is the reference for equivalence.

``make eco`` reads the level's ``6_final.odb`` and ``6_final.sdc``, applies
the change list, removes the wires of every net whose pins changed, routes
those nets again (incremental global route, then detailed route on the
level's routing layers) and connects the supplies. No cell is placed, moved
or removed. The session prints each changed net with its length, the worst
setup and hold slack at both corners before and after, and its run time. It
stops on a routing violation, an unrouted net, an antenna violation or a
changed net left with no driver or several, and then keeps the database as
``6_1_fill-failed.odb``. The result is written as ``6_1_fill.odb`` of a flow
variant named after the ECO, and the stock flow's final report and GDS merge
run on that variant, as the final stage does for the frozen level. The base
results are never written.

.. list-table::
   :header-rows: 1

   * - Result
     - Place
   * - Final database, DEF and merged GDS of the variant
     - ``build/LEVEL/results/sky130hd/LEVEL/ECO/6_final.*``
   * - Session log
     - ``build/LEVEL/eco/ECO/eco.log``
   * - DEF, GDS with drawn pins, netlist, scan chains, spares and spares used
     - ``build/LEVEL/eco/ECO/LEVEL.*``
   * - LEF and Liberty at three corners
     - ``build/LEVEL/eco/ECO/abstract/``
   * - Netlist of the patched RTL
     - ``build/LEVEL/eco/ECO/synth/LEVEL.v``
   * - Routing and antenna reports of the session
     - ``build/LEVEL/reports/sky130hd/LEVEL/ECO/6_0_eco_*``

On release 1.3's top, two tie nets moved to their other pins took 5 s in the
layout session and 48 s for the whole target, and the router rewired only
those two nets. Fifty signal nets ripped up and routed again took 8 s and
52 s, and the router also rewired 104 of their neighbours.

Sign-off configuration
----------------------

An ECO's configuration includes the same locked limits file as its level and
repeats the level's modes, macros, ports and crossings. Its ``files`` name the
ECO's layout and the netlist of ``make eco-synth``, and ``design`` names the
design description in ``build/eco_src/ECO/designs/``, so that the bench and
the equivalence checks read the patched sources. Its ``[frozen]`` table
compares the layout with the frozen level's final DEF (the sign-off tools
can't read the layout tool's database). It keeps the cells and fill in their
places, the pins, their order, the outline, the ports and the clock tree, and
met5 and via4, which carry only the power grid. The contacts from li1 to met1
can't be kept, because a moved pin needs a new one.

Revision 2
----------

``revision_2`` is metal revision 2 of the top, the first change of function
in metal alone. A ``POP`` that finds no record sets ``POP_EMPTY`` (``STATUS``
bit 7) and ``ERROR``, and ``ID`` reads 0x54524732. The specification's
register file section gives the behaviour. The patch adds the ``pop_empty``
register to ``rtl/top/register_file.v``, sets ``REVISION`` to 2 in
``metal_revision.v``, and brings the bench, the model and the cases of
revision 2.

The bench of revision 2 is the base bench with checks added for the change.
It keeps its twelve runs, the most that the sign-off command allows, and
the new checks run inside them:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
   * - An empty ``POP`` while idle, then ``CLEAR_ERROR``
     - ``control``
   * - An empty ``POP`` right after arm with the FIFO empty, ``CLEAR_ERROR``
       alone, and ``CLEAR_ERROR`` with an empty ``POP`` in one write
     - ``control``
   * - A second ``POP`` in the register transfer right after one that
       popped a record, before the next record can have been copied
     - ``qualifiers``
   * - A ``POP`` that finds a record sets neither bit
     - every run that pops
   * - A refused write sets ``ERROR`` and not ``POP_EMPTY``
     - ``control``, ``resets``
   * - A ``POP`` at the first ``clk_reg`` edge of a sample reset still pops
       the record and sets neither bit
     - ``resets``
   * - A ``POP`` once ``SAMPLE_RESET`` reads 1 sets both, and both stay
       through the sample reset until ``CLEAR_ERROR``
     - ``resets``
   * - ``rst_reg_n`` clears both
     - ``resets``

Two existing checks change, because revision 2 reaches them. ``ID_VALUE``
is 0x54524732 in place of 0x54524731. In ``check_registers`` the ``POP``
while idle now must give ``STATUS[7:0]`` 0x88 (``POP_EMPTY`` and ``ERROR``),
and a ``CLEAR_ERROR`` then must give 0, before ``DISARM`` and ``ARM`` with
``DISARM`` are checked as before, over bits 7:0 in place of 6:0. No check
is removed or weakened. The patch changes no case file, and the model gains
the constants of revision 2.

The change list maps the new logic onto ten spare cells of two clusters,
nearest the logic that each part joins. Nets named ``_NNNNN_`` and ``netNNNN``
are the base layout's own, and the comments in the list say what each one
carries.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output
   * - ``spare_c46_nand2_0``
     - inverted ``POP`` bit
     - ``reg_wdata[3]`` (``net11295``), ``CONTROL`` write (``net4946``)
     - ``u_register_file.pop_request_n``
   * - ``spare_c46_nor2_0``
     - ``POP`` that finds no record
     - ``pop_request_n``, ``u_register_file.record_valid``
     - ``u_register_file.empty_pop``
   * - ``spare_c46_a21oi``
     - inverted next state of ``POP_EMPTY``
     - ``pop_empty``, inverted ``CLEAR_ERROR`` (``_02501_``), ``empty_pop``
     - ``u_register_file.pop_empty_next_n``
   * - ``spare_c46_inv``
     - next state of ``POP_EMPTY``
     - ``pop_empty_next_n``
     - ``u_register_file.pop_empty_next``
   * - ``spare_c46_flop``
     - ``POP_EMPTY`` register, on ``clknet_leaf_6_clk_reg`` with ``ERROR``'s
       reset (``net6905``), scan chain 10 after ``ERROR``
     - ``pop_empty_next``, scan input ``u_register_file.error``, scan enable
       ``net10376``
     - ``u_register_file.pop_empty``
   * - ``spare_c46_buf``
     - ``POP_EMPTY`` towards the read data, about 300 um away
     - ``pop_empty``
     - ``u_register_file.pop_empty_buffered``
   * - ``spare_c46_tie``
     - high level for the ``ERROR`` multiplexer
     - none
     - ``spare_c46_high``
   * - ``spare_c46_mux2``
     - next state of ``ERROR``
     - old next state (``_13853_``), ``spare_c46_high``, select ``empty_pop``
     - ``u_register_file.error_next``
   * - ``spare_c46_nand2_1``
     - inverted ``STATUS`` read
     - read with data (``net5184``), ``STATUS`` address (``_08733_``)
     - ``u_register_file.status_read_n``
   * - ``spare_c03_mux2``
     - ``STATUS`` bit 7 into the read data
     - ``pop_empty_buffered``, old next state of ``reg_rdata[7]`` (``antnet14690``),
       select ``status_read_n``
     - ``u_register_file.read_data_next_7``

The two revision bits move as in the revision trial below. The flop's clock
pin joins the ungated ``clk_reg`` leaf that clocks ``ERROR``, because the
register file's gated clocks pulse only on a settings write or a record
load. It is the only new sink of the clock tree, and the sign-off
configuration's ``[frozen]`` table lists it under ``except``. The chain table
gives chain 10 524 registers in place of 523.

At commit 7139c83, ``make signoff`` checks the base first. ``make base-digest`` compares the
digest of the base top's final DEF with ``base_digest.txt``, taken from a
build of release 1.4, and plants a moved cell to see the comparison fail.

Revision trial
--------------

An earlier trial of ``revision_2`` changed only the metal revision field,
from 1 to 2, by moving the bits' nets between the outputs of their tie cells:

.. list-table::
   :header-rows: 1

   * - Bit
     - Revision 1
     - Revision 2
     - Change
   * - 0
     - 1 (HI)
     - 0 (LO)
     - HI to LO
   * - 1
     - 0 (LO)
     - 1 (HI)
     - LO to HI
   * - 2, 3
     - 0 (LO)
     - 0 (LO)
     - none

Reroute of 50 nets
------------------

``reroute_50`` removes and routes again the wires of 50 nets of the register
file (``u_register_file.levels_setting[0]`` to ``[49]``) with no change of
function. It measures how long the stage takes to route a change of about
that size, and has no sign-off configuration of its own.
