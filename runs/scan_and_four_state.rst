Scan shift and four-state reset runs
====================================

Patterns were shifted through every scan chain of the placed netlists of
both levels, and the RTL and the placed slice were run in four states
through reset and a few requests. Neither check is part of the sign-off
command, which does not trace chains, so both are the project's own.

What was run
------------

- ``make scan-sim``, which writes the netlists from the slice's
  ``3_place.odb`` and the top's ``3_2_detail_place.odb`` and runs
  ``tests/scan/scan_shift_tb.sv`` on each level. Both netlists are of the
  placement stage, before clock trees and routing.
- ``make four-state``, which runs ``tests/four_state/four_state_tb.sv`` on
  the RTL of the top with its four slices and on the placed netlist of the
  slice alone.

The netlists run on the kit's Verilog cell models (RVT, typical), copied
under ``build/scan_sim/cells`` with the cell names of the L and SL
thresholds. Every cell of both netlists has a model there, the clock gate
``ICGx1`` and the tap cell included. Timing checks and paths are off, and
each flop's output has 10 ps of delay. The memories run on the models in
``rtl/models``. The RTL run takes the clock gate from
``tests/models/ICGx1_ASAP7_75t_L.v`` instead (see below).

The top's netlist holds the four slices as instances of ``wqs_slice``
without contents. The top's run therefore takes the slice's netlist as
``wqs_slice`` and checks all twenty chains, the sixteen that pass through
the slices and the top's own four.

Scan shift
----------

``scan_en`` is held at 1 and the functional inputs at 0, and every flop
starts at X. The bench takes the count of scan flops in each netlist and
expects the chain lengths that ``scan_stitch`` cuts from it, so a chain
that loses or gains a flop fails even if it still shifts. Each chain gets a
walking one, 64 alternating bits, a walking zero and 256 bits of its own
pseudo-random sequence. A chain passes when its output stays unknown until
exactly its length in cycles, and from then on equals its input delayed by
that length, inverted when the length is odd (each SDFH drives QN, and
``flow/scan.tcl`` inserts no inverters).

.. list-table::
   :header-rows: 1
   :widths: 30 22 28 20

   * - Chains
     - Flops each
     - Output
     - Result
   * - slice 0 to 2 (and 4s to 4s+2 at the top)
     - 1,238
     - not inverted
     - pass
   * - slice 3 (and 4s+3 at the top)
     - 1,239
     - inverted
     - pass
   * - top 16
     - 2,285
     - inverted
     - pass
   * - top 17 to 19
     - 2,286
     - not inverted
     - pass

The slice has 4,953 scan flops in 4 chains and the top 9,143 in its own 4,
which makes 28,955 in the twenty chains of the whole design. The slice run
shifts for 1,599 cycles and the top run for 2,646.

Four-state reset
----------------

Reset is low from the start for 16 cycles with every other input low.
After the slices' initialization, client port 0 sends an ENQ to queue 5,
a GDEQ of group 0 and a DEQ of queue 5 to each slice, within its request
credits, and returns response credits. From the sixth cycle of reset to the
end (410 cycles) the bench checks these bits at every falling edge:

- at the top: ``client_req_credit``, ``client_rsp_valid``,
  ``fabric_n_credit`` and ``fabric_s_valid``, and inside it each slice's
  ``link_rsp_valid`` and ``link_ready`` and the fabric valid and credit
  nets between the north and south slices (32 bits);
- at the slice: ``link_rsp_valid``, ``link_ready``, ``fabric_n_credit``
  and ``fabric_s_valid``.

It also requires every request to be answered with no unknown bit in the
response, all ``link_ready`` high at the end, and at least one control bit
unknown before the first clock edge, which shows that the run did start
from X.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Unknown control bits after reset
     - Responses, unknown
     - Result
   * - RTL, top with four slices
     - 0 of 32 (all 32 unknown at start)
     - 12, 0
     - pass
   * - placed slice
     - 0 of 4 (all 4 unknown at start)
     - 3, 0
     - pass

The RTL run uses the project's model of ``ICGx1_ASAP7_75t_L``, which keeps
the gated clock low while the latched enable is unknown. With the kit's
model the gated clock goes from 0 to X in the first cycles of reset, an RTL
register takes that as a rising edge and loads its reset value, and a copy
with the gates shut in reset passed. The netlist needs no such model, since
the kit's flop goes to X on an unknown clock edge unless its data equals
its state.

Failures on bad inputs
----------------------

Each target runs a bad copy, made under ``build/``, and fails unless that
copy fails.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - What the check reported
   * - slice netlist with the SI pins of two neighbouring flops of chain 1
       swapped (``reset_n`` and ``u_sched.queue[87].group[2]``)
     - chain 1 output known from cycle 1,237 instead of 1,238, 156 bits
       wrong, exit 1
   * - top netlist with the first SI pin in the file tied low
     - chain 18 output known from cycle 1,122 instead of 2,286, 177 bits
       wrong, exit 1
   * - RTL with the reset term removed from the enables of the sixteen
       configuration gates in ``slice_sched`` (the fault of DR10)
     - the four GDEQ responses carry unknown bits (first at cycle 160),
       exit 1

In the third case every control output stayed known. The weights and
groups left at X reach the GDEQ's status and data, not the valid and credit
wires, so only the check of the responses finds it. Copies with the reset
term removed from the credit gate or the pick gate failed the same way
(4 and 8 responses with unknown bits).

Run times
---------

On 4 threads, each time including the build of the simulation:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Time
   * - slice shift, and its bad copy
     - 0.7 s each
   * - top shift with four slices, and its bad copy
     - 1.8 s and 1.6 s
   * - four-state RTL, and its bad copy
     - 0.3 s and 0.2 s
   * - four-state placed slice
     - 0.2 s
   * - ``make scan-sim four-state`` from an empty folder, netlists included
     - 6.8 s

Open
----

- The routed netlists are to replace the placed ones (``SCAN_SLICE_DB``
  and ``SCAN_TOP_DB``). Hold buffers on the chains change nothing that the
  bench expects, but an inverter would. The slice's netlist in the top's
  run must be the one whose views the top was built on.
- The runs have no timing. Shift timing is left to the ``shift`` mode of
  the constraints.
- Neither target is in ``make ci`` yet.

Routed netlists
---------------

Both targets ran again on the routed databases, which are now their
inputs (``6_final.odb`` of each level), with the clock trees, hold buffers
and port buffers in place. The slice is the one routed with the functional
fabric budget of 620 ps, and the top the one with a reset register of its
own for each slice.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Figure
     - Result
   * - slice, 4 chains (1,238, 1,238, 1,238, 1,239 flops)
     - 4,953 scan flops, 1,599 shift cycles
     - pass, swapped flops caught
   * - top, 20 chains (top 16 to 19: 2,286, 2,287, 2,287, 2,287 flops)
     - 28,959 scan flops, 2,647 shift cycles
     - pass, cut chain caught (chain 18, 183 bits wrong)
   * - four-state, RTL of the top and its slices
     - 32 control bits, 410 cycles, 12 requests
     - pass, gates shut in reset caught
   * - four-state, routed slice netlist
     - 4 control bits, 410 cycles, 3 requests
     - pass

The top's four chains hold 9,147 flops, four more than before, which are
the slices' reset registers. Every chain of the top run shifts with no
wrong bit. The four-state run of the top's netlist was not made: it runs the
RTL of the top and the netlist of the slice alone.

Routed top
----------

The four-state bench ran on the routed netlist of the top, with the
routed slice's netlist standing for all four slices and the memories on
their models, as the scan run of the top does. The netlists were written
from ``6_final.odb`` of each level in the current build (slice of 11:51,
top of 12:34). The run is now its own target, ``make four-state-top``, and
``make four-state`` runs it after the RTL and the routed slice.

The bench read the slices' link and fabric controls at nets inside the
top, whose names the routed netlist does not keep. It now reads them at
the ports of ``u_slice0`` to ``u_slice3``, which both the RTL and the
netlist have, so one bench serves every run and the 32 control bits are
the same as before.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Run
     - Unknown control bits after reset
     - Responses, unknown
     - Result
   * - RTL, top with four slices
     - 0 of 32 (all 32 unknown at start)
     - 12, 0
     - pass
   * - routed slice
     - 0 of 4 (all 4 unknown at start)
     - 3, 0
     - pass
   * - routed top with four routed slices
     - 0 of 32 (all 32 unknown at start)
     - 12, 0
     - pass

The bad copy of the top's netlist ties the D pin of
``slice_reset_n[3]``, the reset register that feeds slice 3, to X. The
target fails unless the copy differs from the netlist in exactly one line
and the bench ends with exit 1 and reports slice 3. It reported this:

.. code-block:: text

   32 control bits, 32 unknown before the first edge, 410 cycles checked, 410 with an unknown bit
   0 requests sent, 0 responses, 0 with an unknown bit
   client_req_credit[7] unknown from cycle 149 (reset released at cycle 16)
   link_ready[3] unknown from cycle 6 (reset released at cycle 16)
   link_ready is x111 at the end, so initialization did not finish
   FOUR STATE FAIL

The other seven ``client_req_credit`` bits were unknown from cycle 149 as
well. It was also checked that the target itself fails when the check does
not do its work:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Target
   * - bad copy with ``slice_reset_n[3]`` fed from ``net98``, a buffered
       copy of its own input, so the copy passes
     - fails (the bad run ended with exit 0)
   * - bad copy with a syntax error
     - fails (the simulator stopped on the error, and the log has no
       ``FOUR STATE FAIL``)
   * - the top's run limited to 1 s (``FOUR_STATE_TIMEOUT=1``)
     - fails (the run was stopped before its end)
   * - top database missing
     - fails (no rule for the netlist)

Run times on 2 threads, each including the build of the simulation:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Time
   * - four-state RTL, and its bad copy
     - 1.1 s and 1.0 s
   * - four-state routed slice
     - 0.5 s
   * - four-state routed top, and its bad copy
     - 1.7 s and 3.9 s
   * - ``make four-state``, with the netlists already written
     - 10.3 s

Writing the two netlists from the databases was not timed. The runs still have no timing, and none of the
four-state targets is in ``make ci``.
