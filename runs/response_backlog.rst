Response backlog
================

A copy of the RTL whose request arbiter held its slice room count in reset
while the block ran (``if (!reset_n)`` made ``if (!(!reset_n))`` in the
room register of ``wqs_request_arbiter``) passed every run of the bench.
In that copy X1 sends to a slice whatever the number of unclaimed
responses, so nothing stops the slice's 8-entry response FIFO from
overrunning.

Diagnosis
---------

The bench never filled a response FIFO. With a temporary probe on the
FIFOs' counts, no run of the twelve held more than 2 entries in any slice's
FIFO, and slice 0's allowance never held a request. The cause is in the
pipeline: the responses of one port leave the slices in the order and
spacing in which X1 took their requests, so R1 sees at most one slice
response of a port in a cycle. Only the top's own answers, which reach R1
five cycles sooner than the response of a slice request taken in the same
cycle, can meet a slice response there, and no run sent them right behind
slice requests.

Fix
---

A bench of its own, ``tests/backlog/backlog_tb.sv``, since the sign-off
bench already has the twelve runs that the command takes. It uses the
bench's client package and reference model, so every answer is checked as
in the other runs. For each slice in turn, each port sends a burst of five
ENQs to the slice and then twelve requests with an undefined opcode to the
other slices, which the top answers with BAD_OP. The answers meet the ENQ
responses of the same port at R1, the round robin holds the slice's FIFO
head back every other cycle, and the next port's burst keeps coming. The
run fails when the worst ENQ latency stays below 17 cycles, since then the
slice's responses did not back up. ``make backlog-sim`` runs it on the RTL
and on a copy with the fault above, which must fail with a lost response.
It is in ``make ci`` and among the own checks of ``make signoff``. The RTL
was not changed.

Figures
-------

``make backlog-sim`` on the commit that adds this record, and the same
bench with the temporary probe added:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - RTL
     - room count held in reset
   * - verdict
     - BACKLOG PASS, 1,372 cycles, 3,488 responses
     - BACKLOG FAIL: no response for 2,000 cycles while requests are
       outstanding (278 responses)
   * - worst ENQ latency, each slice
     - 27 cycles (9 without contention)
     - \-
   * - most entries in a response FIFO (probe)
     - 5 in each slice
     - 15 in slice 0, where the run stopped
   * - cycles with the slice's room closed at X1 (probe)
     - 19 in each slice
     - 0 (the count stays in reset)

With the answers taken out of the run, the worst latency was 9 cycles in
every slice and the run failed on its own check, as it should.

Not checked
-----------

- The run covers ENQ alone, on the RTL alone; it was not run on the
  netlists or on the late change's copy.
- The probe was not kept, so the FIFO figures above are not repeated by
  any make target.
