Bench mutants
=============

The first mutant run of the sign-off command on the eleven-run bench failed
at the top level.

::

   FAIL  mutants      0 of 2 items passed, 1125 s
         fail all: 56.667 % (at least 85), 17 of 30 caught
         fail control: 55 % (at least 70), 11 of 20 caught

Diagnosis
---------

Most survivors sat in the slice scheduler's per-queue logic at single queue
indices (a queue's configuration load, mode load, work count fold-in, held
and single bits, a group's last pick, one node of the pick search). The
bench exercised the group pick on a few queues only, so a fault in any other
queue's mirror never reached a port. The rest were the response round robin
of one port, the answer buffer's room count of another, descriptor bit 47
through one link register (the bench's descriptors held constant bits there)
and a clock gate of one block of configuration registers.

Fix
---

The bench gained a twelfth run, ``sweep``, which takes every one of the
1,024 queues through the group pick: the reset configuration, weighted
round robin across reloads, weight 0, ATOMIC ownership taken and released,
mode writes with a GDEQ right behind, the wrap past queue 255, and a full
slice with an ENQ refused FULL right ahead of a GDEQ. Descriptors became
fully random in every bit. The ``latency`` run gained paced streams from
each port to several slices and to the top's own answers, and checks that R1
sends one response a cycle whenever one is ready. A mismatch between the
reference model and the interface (GDEQ over flows held by the requester
itself) was fixed in the model. The RTL was not changed.

Figures
-------

``signoff run ... --only lock,design,bench,mutants -j 8`` on commit 821391e.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - General draw
     - Control draw
     - Bench runs, Verilator
   * - top, before
     - 17 of 30
     - 11 of 20
     - 11 runs, 2.3 s
   * - top, after
     - 29 of 30
     - 20 of 20
     - 12 runs, 6.4 s
   * - slice, after
     - 29 of 30
     - 20 of 20
     - 12 runs, 6.4 s

Survivors
---------

- Top: the read enable of one next-pointer macro stuck at 1. It only reads
  the macro while idle, and no output uses that data, so no test at the
  ports can see it.
- Slice: the feedthrough credit register's output inverted. The slice-level
  draw puts the mutant in all four copies, so each column inverts the credit
  twice and the pins show it unchanged after the first two cycles, which the
  interface leaves undefined (the feedthrough registers carry no reset).
