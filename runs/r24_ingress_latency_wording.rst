Ingress latency at the ports: the waits behind a record and the lower end
=========================================================================

*xcode interface*, Latency and rate, gives the ingress latency at the ports and the longer waits behind a record and at a stream's start. Its sentence had said 20.1 to 23.0 core cycles at ``COMPACT_BLOCKS`` = 16, and bounded the extra wait of the n-th data block behind a record by the lesser of 3 and 4 − 0.09 (n − 1) cycles, and behind a stream's start by the lesser of 8 and 9 − 0.09 (n − 1). Both bounds were taken from the ingress latency probe, which runs at ``MARKER_PERIOD`` 1,024 alone. At longer marker periods the sentence is false in two places, and it now reads 20.0 to 23.0 cycles, with up to 4.5 − 0.09 (n − 1) cycles behind a record and up to 9 − 0.09 (n − 1) at a stream's start, as long as these figures are above zero. This is a documentation change only; the RTL, the register map and ``ID`` are unchanged, and no layout was run.

Cause
-----

``xcode_deskew_read`` stops the read for four core cycles at a record: the cycle that issues the record and a pause of three more (``pause_q``). The data blocks behind a record therefore start up to four cycles late. While the read runs at full speed it reads a beat a cycle, and a 1027-bit block of four beats arrives on the lanes in 4 × 6.4 ns, 4.096 core cycles, so the backlog falls by 0.096 cycle a data block. At full speed the read gives the gearbox 1,027 bits in four cycles, 3 bits a block more than ``line_out`` takes; once a whole word has built up, the gearbox holds the read for a cycle and the latency of the next blocks steps up by up to 0.9 cycle before it falls again. How far the wait behind a record reaches depends on where the record falls against the lanes' arrival and the ``line_out`` words, and so on the marker period, the lane skews and the clock phase. The lowest latency comes at a block whose last bit ends a ``line_out`` word.

Run L1
------

Run L1 is 30 simulations of release 1.9's RTL (commit 14337fc) with copies of ``tests/probes/ingress_latency_probe.sv``, ``tests/probes/probe_bench.svh`` and ``tb/xcode_tb_pkg.sv`` that are not kept in the tree. The copies take ``MARKER_PERIOD``, the logical lane of each physical lane and the lane skews from plusargs, run one setup from power-up, wait up to 40 × 1,049 cycles for the alignment and keep 65,536 beats of the client's history in place of 8,192, since the stream check looks back one marker period. Every other line is the tree's. Each run measured the data blocks of the first stream from the alignment on, with ``line_out_ready`` high, over three to nine marker periods; 460,904 blocks were measured in all. A short script took the shortest and longest latency at every distance behind a record and behind a stream's start from each log, read them to one decimal and compared it with both wordings.

.. list-table::
   :header-rows: 1

   * - Setup
     - Lanes (logical lane of physical lanes 0 to 3), skews in blocks
     - ``rx_clk`` phase (ns)
     - ``COMPACT_BLOCKS``
   * - A, ``MARKER_PERIOD`` 12,264
     - 0, 1, 2, 3; 2, 9, 0, 2
     - 0.0 to 5.6 in steps of 0.8, and 0.7
     - 16 (9 runs), 8 (phase 2.4)
   * - B, ``MARKER_PERIOD`` 8,273
     - 2, 1, 3, 0; 29, 0, 27, 22
     - 0.0 to 6.0 in steps of 0.4 but 0.8, 2.4, 4.0 and 5.6, and 0.7
     - 16 (13 runs), 8 (phases 2.0 and 4.4)
   * - C, ``MARKER_PERIOD`` 16,384
     - 1, 3, 2, 0; 1, 0, 1, 0
     - 0.0, 0.7, 2.0, 4.0
     - 16 (4 runs), 8 (phase 2.0)

Figures at ``COMPACT_BLOCKS`` = 16, in core cycles; each run at 8 gave figures one cycle more than the run at 16 with the same setup and phase:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run L1
     - Former wording
     - Present wording
   * - 1st data block behind a record, setup B, phase 4.4 ns
     - 26.84 (3.84 more)
     - at most 26.0
     - at most 27.5
   * - 6th data block behind a record, setup A, phase 2.4 ns
     - 26.32 (3.32 more)
     - at most 26.0
     - at most 27.05
   * - Longest wait at a stream's start, 1st data block, setup A, phase 3.2 ns
     - 30.94 (7.94 more)
     - at most 31.0
     - at most 32.0
   * - Lowest latency, setups B and C, phase 2.0 ns
     - 20.05
     - at least 20.1
     - at least 20.0
   * - Longest latency 400 or more data blocks behind a record
     - 23.04
     - at most 23.0
     - at most 23.0

The former wording failed behind a record in 5 of the 30 runs (A at 2.4 ns and B at 4.4 ns at both sizes, B at 4.8 ns at 16), up to the 9th data block behind it, and its lower end sat above the lowest latency. Every figure of every run meets the present wording read to one decimal, with 0.66 cycle to spare at the highest wait behind a record and 1.06 at a stream's start.

The probe's verdict line reads FAIL in 25 of the runs, each on the probe's own coverage check that a record has come at each of the four positions of a block, which a single setup does not reach; none of the runs saw a stream mismatch on ``line_out`` or a block that ended at another edge than the stream check saw. The probe in the tree still runs at ``MARKER_PERIOD`` 1,024 alone, which is listed as open in the README.
