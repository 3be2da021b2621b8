Top level: flow check in shift
==============================

The flow's own check of the placed top (``make checks-snowpack_trg``) failed
in shift, while the sign-off command's constrained check passed there. This
run found the cause and narrowed the check's exemption to it.

In shift, ``test_mode`` takes the ``rst_sample_n`` pin straight to each
partition's reset input. The pin has no input delay, as an asynchronous
input, so nothing arrives at the partitions' reset pins, and the timer lists
them as unconstrained endpoints although the constraints bound them with a
``set_max_delay -to``:

::

    checks: 3_place.odb in mode shift, constraints shift.sdc
    Warning: There are 4 unconstrained endpoints.
      u_channel0/rst_sample_n
      u_channel1/rst_sample_n
      u_channel2/rst_sample_n
      u_channel3/rst_sample_n
    checks: FAULT timing setup is not clean

The check now records the pins that a ``set_max_delay -to`` names, and takes
an unconstrained endpoint off the list only when it is one of them. Every
other unconstrained endpoint is still a fault.

.. list-table::
   :header-rows: 1

   * - Constraints
     - func
     - shift
     - flow
   * - Before, committed constraints
     - pass
     - fail (4 endpoints)
     - pass
   * - After, committed constraints
     - pass
     - pass
     - pass
   * - After, a copy without the partitions' reset bound
     - 
     - fail (4 endpoints)
     - 

The copy with the bound removed lies in ``build/flow_check/bad_level``, and
the check was run on it with ``make checks LEVEL=snowpack_trg
LEVEL_CONFIG=build/flow_check/bad_level/config.mk``. The database was the
placed top of run record ``snowpack_trg_03_route_signoff``. CI runs the check
in all three modes.
