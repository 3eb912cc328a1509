Throughput over a frame
=======================

The core clock runs at 40 times the detector's pixel rate, and the
specification asks for one pixel every 40 cycles. The targets table had
this target met with 39.69 cycles a pixel, from the 5,080 cycles of a
128-column row in the bench's ``workload`` run. A frame also holds the
ninth strip, 64 columns wide, and the start and end of each of its nine
strips, which that figure leaves out. A 1,024 x 1,024 frame takes 44,337,848
cycles, 5.7% more than the 41,943,040 in which the detector delivers it, so
the target is missed over a frame.

How it was measured
-------------------

``make frame-cycles`` runs ``model/frame_cycles.py``, which times every
phase of a strip with the phase schedule of ``model/check_schedule.py``
and adds the strip's start and end as the RTL has them. L1 of step s waits
for hidden rows up to s + 7, which arrive one word a cycle from the strip's
first transfer except while the warp reads, and the last staged row leaves
at four words in five cycles. The next strip's first transfer follows three
cycles after the last output transfer. A frame is eight 128-column strips
and one 64-column strip of 1,024 rows. Without the inputs, the script's
phases equal the schedule check's, cycle for cycle.

``make throughput`` cross-checks it in the RTL. It compiles
``tests/throughput_tb.sv`` with the simulator's two-state compiler, loads
the ``workload`` case's weights, offers every input at one transfer a
cycle, holds every output ready, and writes ``STRIP`` between strips of
different widths. It compares every output row's last transfer, each
strip's last output and the next strip's first transfer with the
schedule's, counted from the strip's first input transfer. The ``short``
run sends strips of 64, 128 and 64 columns of 14 rows back to back and the
``narrow`` run one 64 x 1,024 strip. ``make throughput
THROUGHPUT_RUNS=frame`` sends a whole frame.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Phase schedule
     - RTL
   * - 128-column row
     - 5,080 cycles (39.69 a pixel)
     - 5,080 (``frame``, each 128-column strip), and 39.69 a pixel in the
       sign-off bench's ``workload`` run, run again in the four-state
       simulator
   * - 64-column row
     - 2,648 cycles (41.38 a pixel), against the 2,720 that the
       specification allows
     - 2,648 (``short``, ``narrow``, ``frame``)
   * - 64 x 14 strip, first input to last output
     - 37,701 cycles (14.24 row periods)
     - 37,701 (``short``)
   * - 128 x 14 strip, first input to last output
     - 72,405 cycles (14.25 row periods)
     - 72,405 (``short``)
   * - 128 x 1,024 strip, first input to the next strip's
     - 5,203,208 cycles, 1,288 more than 1,024 rows
     - 5,203,208 (``frame``, each of the eight)
   * - 64 x 1,024 strip, first input to last output
     - 2,712,181 cycles, and 2,712,184 to the next strip's first input, 632
       more than 1,024 rows
     - 2,712,181 (``narrow``, ``frame``)
   * - 1,024 x 1,024 frame
     - 44,337,848 cycles, 42.28 a frame pixel (30.8 ms at 1.44 GHz)
     - 44,337,848 (``frame``)
   * - The detector's frame
     - 41,943,040 cycles, 40 a pixel (29.1 ms)
     -

Every output row of every run came out at the schedule's cycle. ``make
throughput`` took 17 s and the ``frame`` run 256 s, which ended::

    throughput: frame strip 8, 64 x 1024: last output 2,712,181 cycles after the first input, schedule 2,712,181, 0 of 1024 row ends differ
    throughput: frame strip 8: 2648.00 cycles a row in the RTL, 2648 in the schedule
    throughput: frame, 9 strips: 44,337,848 cycles from the first input to the next strip's, schedule 44,337,848
    throughput: PASS in 256 s

Cause
-----

Two things put the frame over 40 cycles a pixel. The eight columns of
overlap make 1,088 strip columns for 1,024 frame columns, 6.25% more
pixels. A row of either width also waits 216 cycles at its six layer
changes (36 each), which do not shrink with the width, so they weigh 1.69
cycles a pixel in a 128-column strip and 3.38 in the 64-column one. The
sixteen tiles' slots alone need 38 cycles a strip pixel, which is 42,336,256
cycles or 40.38 a frame pixel, so even a schedule with no wait at a layer
change would miss the target over a frame. A strip's start and end together
add about a quarter of a row period, 10,936 cycles in a frame.

.. list-table::
   :header-rows: 1

   * - Target row of the README
     - Before
     - After
   * - Throughput, one pixel every 40 cycles
     - met, 39.69 cycles a pixel (5,080 a 128-column row)
     - missed over a frame, with 44,337,848 cycles against 41,943,040, 42.28
       a frame pixel, and 41.38 a pixel in the 64-column strip

The design and the specification's target were not changed.

Not checked
-----------

The figures hold with every input available and every output ready, as the
specification's throughput is stated. The schedule leaves out the pixel and
motion-vector streams, which never held L1 back in these runs, and a slower
sender or receiver was not timed. The RTL ran two-state in the compiled
bench. The ``short`` run gave the same cycles in the four-state simulator
(145 s), but the gate netlists were not simulated for this record. Strips
of 3, 7 and 9 rows also ended at the schedule's cycle, but a strip of one
row ends two cycles later than the schedule gives (2,802 cycles after its
first input at 64 columns, against 2,800), which no frame holds.
