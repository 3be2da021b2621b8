Channel partition: the flow check on a bad constraint
=====================================================

``make ci-flow`` must fail when the layout's constraints name something that
does not exist. This run showed it once, on a copy of the constraints with a
misspelt port pattern, in a scratch build so that the partition's own results
stayed as they were.

Input
-----

One line of the copy differs from ``flow/trg_channel/trg_channel.sdc``:

::

    < set spine_inputs [get_ports {sel_valid sel_lane[*] cfg_valid cfg_addr[*] cfg_data[*] run}]
    > set spine_inputs [get_ports {sel_valid sel_lane[*] cfg_valid cfg_address[*] cfg_data[*] run}]

The other five patterns of the list still match, so the command runs and no
step of the flow stops on it.

Run
---

::

    make ci-flow SDC_FILE=$PWD/build/flow_scratch/bad_sdc/trg_channel.sdc \
        BUILD=$PWD/build/flow_scratch/bad_build

Synthesis and the layout only warned and went on to a placed database. The
checks then failed in mode flow, which reads this file. The func and shift
wrappers read the partition's own constraints, so they passed.

::

    checks: 3_place.odb in mode flow, constraints trg_channel.sdc
    checks: FAULT constraint matches nothing: get_ports cfg_address[*]
    checks: FAULT timing setup is not clean
    checks: FAIL, 2 faults in mode flow
    make[1]: *** [Makefile:95: checks] Error 1
    make: *** [Makefile:133: ci-flow] Error 2

.. list-table::
   :header-rows: 1

   * - Constraints
     - Synthesis and layout
     - ``checks`` in flow
     - ``make ci-flow``
   * - ``flow/trg_channel/trg_channel.sdc``
     - pass
     - PASS
     - exit 0
   * - the copy with ``cfg_address[*]``
     - pass, with warnings
     - FAIL, 2 faults
     - exit 2

Each pattern of a query is tried on its own, so a list that matches in part
still fails. The second fault is the timing setup check, which listed
``cfg_addr[0]`` to ``cfg_addr[3]`` without an input delay and would have
failed the run by itself.

Not shown
---------

The other faults that the check looks for (an unconstrained endpoint with
every port constrained, an illegal macro, an unconnected supply pin) were not
provoked on purpose. An unconnected supply was met once while the flow was
being written, on a stand-in design, when the scan stitch left its new
buffers off the grid, and the check failed on it with 220 open supply pins.
