012 Hand-off constraints that stand alone
=========================================

The hand-off views of both levels were gathered by ``make handoff`` from the
routed databases built by make at commit 8f15dff (the committed flow), with
the hand-off scripts of this record added. Nothing was rebuilt but the top's
abstract and the constraints below. ``make handoff-timing`` then timed each
level in fresh OpenSTA sessions (``sta``) on the delivered netlist, SPEF and
SDC, and compared the slack with a session on the same netlist and SPEF that
read the project's own constraints (the session that writes the hand-off
SDC). The lane is timed alone, and the top with its lanes by the lane's
Liberty, as sign-off times it.

Cause
-----

The project's constraints count port delays from the mean clock arrival with
the sign-off command's helper, so a copy of them cannot be read without that
install. ``scripts/handoff_sdc.tcl`` reads them on the routed tree, writes
them out with ``write_sdc`` and adds the reference pin's clock arrival to each
delay: the late arrival for ``-max`` and the early one for ``-min``, which is
what the timer uses. The numbers hold for one corner, so the hand-off has one
SDC for each mode and corner (SS and FF).

The first comparison passed the lane exactly and the top's functional mode
exactly, but failed the top's scan shift by 156 ps at SS:

.. code-block:: text

   urmston_rtu  scan_shift  SS     setup     3391.42    3547.36   155.94
   FAIL handoff timing urmston_rtu scan_shift SS: setup slack differs by 155.94 ps, more than 3 ps
   urmston_rtu  scan_shift  FF     setup     3682.58    3776.17    93.59

The path runs from ``presetn`` to ``apb_pready`` under the reset's bound, a
``set_max_delay -ignore_clock_latency``. With that option the timer keeps the
input's reference pin arrival (3155.94 ps of arrival) but drops the output's
(required 10000 - 3000 = 7000 ps), so the resolved output delay, which holds
the arrival, made the required time 155.94 ps later. A first fix that also
raised the bounds from inputs doubled the error (+311.88 ps), which showed
the asymmetry.

Fix
---

The script now keeps every such bound as written and adds, for the output
ports under it, a bound of their own lowered by their arrival (``-from`` as
written, ``-to`` the ports), which outranks the bound they fall under. These
paths have no hold check, so only setup is affected.

Results
-------

Slack in ps with the project SDC (on the left) and the hand-off SDC, setup at SS and hold at FF, after the fix. Every other figure (hold at SS, setup at FF) also matched to 0.00 ps. The tolerance is 3 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS, project
     - Setup SS, hand-off
     - Hold FF, project
     - Hold FF, hand-off
   * - rtu_lane
     - func
     - 11.30
     - 11.30
     - 9.90
     - 9.90
   * - rtu_lane
     - scan_shift
     - 6502.40
     - 6502.40
     - 12.73
     - 12.73
   * - urmston_rtu
     - func
     - 37.32
     - 37.32
     - 9.15
     - 9.15
   * - urmston_rtu
     - scan_shift
     - 3391.42
     - 3391.42
     - 10.65
     - 10.65

Bad inputs, each failing as it must (``make handoff-timing-bad``):

.. code-block:: text

   FAIL handoff timing rtu_lane func SS: setup slack differs by -20.00 ps, more than 3 ps
   FAIL handoff timing rtu_lane func SS: constraints/rtu_lane.func.sdc does not stand alone
   FAIL supply pins: VDD has no pin on M8, VSS has no pin on M8

The first is the lane's SS hand-off SDC with the ``-max`` input delay of
``leaf_taken`` moved 20 ps later (written from the built file by the make
rule, so that it follows the lane's build). The second
is the project's own SDC given as a hand-off file. The third is the top's
abstract as the views step writes it, which has its supply pins on M9 alone.
``flow/abstract.tcl`` writes the hand-off abstract with the M8 stripes added as
pins, without saving the database (8 pins each for VDD and VSS).

On the signed-off layout
------------------------

The views were gathered again from the databases that ``make signoff`` built
at commit 89c48ff (record 014), in a checkout of that commit with this
record's scripts added, so each manifest names the commit as
``89c48ffd386a...+local-changes``. ``make handoff-timing`` gave the same table
to the hundredth of a picosecond, every difference 0.00 ps, and
``make handoff-timing-bad`` failed as it must on each of its three inputs:

.. code-block:: text

   PASS handoff timing rtu_lane: 4 cases within 3 ps of the project's constraints
   PASS handoff timing urmston_rtu: 4 cases within 3 ps of the project's constraints
   PASS handoff_timing_bad: fails as it must
   PASS handoff_standalone_bad: fails as it must
   PASS supply_pins_bad: fails as it must

The layouts of 8f15dff and 89c48ff are the same, as the flow of both commits
is.

Not checked
-----------

* The comparison is between two sessions of OpenSTA, not against the
  sign-off command's own figures. Those of record 014, +13.7 ps setup and
  +9.7 ps hold for the lane and +31.3 ps and +7.8 ps for the top, lie 2.4,
  0.2, 6.0 and 1.4 ps from the sessions here (+11.30, +9.90, +37.32 and
  +9.15 ps). The difference was not analysed.
* Only worst setup and hold slack per mode and corner are compared, not every
  path. A port delay off on a path far from the worst is not seen.
* No TT constraints are written. The TT Liberty is delivered.
* The GDS was not opened to count the lanes and SRAMs in it. The SRAMs are
  empty cells, because the platform ships no layout for them.
