Testbench at 256 bits
=====================

The bench of commit ababfa1 on the RTL of commit 9dae5c6 (the same sources at
256 bits), built by Verilator with the RTL's assertions on and run with
``+period_ns=0.709``. Sign-off's own bench check on commit 4089690 gave the
same verdicts: 11 of 13 items, with the ``registers`` run failing.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - workload
     - pass; ``FIGURE ingress_gbps 51.915``, ``FIGURE ch0_gbps 25.548``,
       ``FIGURE ch1_gbps 25.548``
   * - registers
     - fail, 9,960 errors
   * - ingress, grants, envelopes, queues, reset, random (seeds 1 and 2)
     - pass

The workload measures over 85,985 cycles once the buffer has reached its
steady occupancy. In that window 395,616 bytes of frames were taken into the
buffer and 388,527 delivered, while the buffer's stored bytes went from
31,243 to 38,332, so taken equals delivered plus the change in occupancy.
The delivered frame data is 50.98 Gb/s. 525 frames were rebuilt from the PCS
words alone, in 20 bursts and 72 and 52 envelopes on the two channels; the
laser rose 4 cycles after the lead was reached and bursts began 3 to 5 cycles
after their start.

The ``registers`` run fails first at its limit sweep: it expects the new
``QUEUE_LIMIT`` to apply to a frame whose first word comes just before the
write's acknowledge, while the specification lets either value apply until 4
cycles after it. From there the bench's own queue counts differ from the
block's by one frame, and every report word of that queue is then flagged
(the block reports 1 cell and 8 bytes where the bench expects 0). The case
has not been confirmed on a waveform, so the run stays listed as failing.

At 128 bits a run of the RTL's owner found failures in the registers,
ingress, grants, envelopes, queues, reset and workload runs after the
two-stripe rule went in (a late envelope's fetch outlasts ENV_MARGIN); they
are open.
