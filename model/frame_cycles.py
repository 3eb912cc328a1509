#!/usr/bin/env python3
# Strip and frame cycles

import argparse
import sys

import check_schedule as schedule
from check_schedule import LAYERS, TILES

FRAME_COLUMNS = 1024
FRAME_ROWS = 1024
FRAME_STRIPS = (128,) * 8 + (64,)
DETECTOR_CYCLES = 40
CLOCK_GHZ = 1.44

# L1 of step s waits until the warp holds hidden rows up to s + 7, and the
# warp takes row r only while r is at most its current row plus 9.
HIDDEN_AHEAD = 8
HIDDEN_LIMIT = 9

# Latencies of the RTL at the strip's start and end, in cycles. The first
# hidden word reaches the warp, and the sequencer checks L1 of row 0, two
# cycles after the strip's first transfer. L1 is ready two cycles after the
# last hidden word that it needs, and a row freed by L1's last slot starts
# four cycles later. The hidden input stops from the cycle after the warp's
# go for a row of reads and one cycle more. The output stage reads four
# staged words in five cycles, so a row's last output transfer comes
# 5 + 5W/4 cycles after its last write, and the next strip's first transfer
# three cycles after the strip's last output transfer.
HIDDEN_LEAD = 2
READY_LAG = 2
LIMIT_LAG = 4
PAUSE_LAG = 1
DRAIN_LAG = 5
NEXT_STRIP = 3


class Strip:
    """Phase schedule of one strip, timed from its first input transfer (cycle 0)."""

    def __init__(self, width, height, inputs=True):
        self.width = width
        self.height = height
        self.inputs = inputs
        self.phases = []
        self.pauses = []
        self.hidden_end = []
        self.hidden_next = HIDDEN_LEAD
        self.warp_done = {}
        self.written = {}
        self.run()

    # Cycle of the warp's last word of hidden row r, with every word offered
    def hidden_row(self, row):
        while len(self.hidden_end) <= row:
            number = len(self.hidden_end)
            start = self.hidden_next
            if number > HIDDEN_LIMIT:
                start = max(start, self.warp_done[number - HIDDEN_LIMIT - 1] + LIMIT_LAG)

            # Place one word a cycle, outside the pauses for warp reads
            left = self.width
            cycle = start
            for first, last in self.pauses:
                if last < cycle:
                    continue
                if first >= cycle + left:
                    break
                left -= max(0, first - cycle)
                cycle = last + 1
            end = cycle + left - 1
            self.hidden_end.append(end)
            self.hidden_next = end + 1
        return self.hidden_end[row]

    def run(self):
        groups = self.width // TILES
        check = HIDDEN_LEAD if self.inputs else 0
        last_write = -1
        for step in range(self.height + 4):
            for layer in LAYERS:
                row = step - layer.lag
                if not 0 <= row < self.height:
                    check += 1
                    continue

                # Launch once the parameters are out and the previous layer has drained
                ready = max(check + 1 + schedule.PARAMETER_WORDS, last_write)
                if layer.source == "warp":
                    if self.inputs:
                        need = min(step + HIDDEN_AHEAD, self.height) - 1
                        ready = max(ready, self.hidden_row(need) + READY_LAG)
                    go = ready + 1
                    first = go - schedule.WARP_GO
                    self.pauses.append((go + PAUSE_LAG, go + PAUSE_LAG + self.width))
                else:
                    first = ready

                last_slot = first + groups * layer.slots - 1
                last_read = last_slot - layer.slots + layer.words + schedule.WEIGHT_READ
                last_write = max(last_write, first + (groups - 1) * layer.slots + layer.words - 1
                                 + schedule.CHAIN_DATA + TILES - 1 + schedule.TILE_LATENCY
                                 + schedule.COLLECT_LATENCY)
                self.phases.append((step, layer.name, row, first + schedule.WEIGHT_READ, last_read, last_write))
                if layer.source == "warp":
                    self.warp_done[step] = last_slot
                if layer.target == "staging":
                    self.written[row] = last_write
                check = last_slot + schedule.CHECK_DELAY

    def row_out(self, row):
        return self.written[row] + DRAIN_LAG + 5 * self.width // 4

    def last_output(self):
        return self.row_out(self.height - 1)

    def period(self):
        return self.last_output() + NEXT_STRIP

    def step_length(self, step):
        starts = {(number, name): start for number, name, row, start, last_read, last_write in self.phases}
        return starts[(step + 1, "L1")] - starts[(step, "L1")]

    def first_launch(self):
        return self.phases[0][3] - schedule.WEIGHT_READ


def self_check():
    # Without the inputs the phases must be those of the schedule check
    good = True
    for width in (128, 64):
        reference = schedule.Schedule(width, 16, schedule.TILE_LATENCY, True)
        reference.run()
        timed = Strip(width, 16, inputs=False)
        same = reference.phases == timed.phases
        print("frame cycles: %d-column phases %s those of the schedule check"
              % (width, "match" if same else "DIFFER FROM"), flush=True)
        good &= same
    return good


def main(argv=None):
    parser = argparse.ArgumentParser(description="Time the strips of a frame from the phase schedule, with "
                                                 "every input available and every output ready.")
    parser.add_argument("--height", type=int, default=FRAME_ROWS, help="strip height, 1,024 by default")
    parser.add_argument("--strip", nargs=2, type=int, metavar=("WIDTH", "HEIGHT"),
                        help="print the output row ends of one strip instead")
    args = parser.parse_args(argv)
    if not 8 <= args.height <= FRAME_ROWS:
        parser.error("the height must be 8 to 1,024 rows, so that a step in the middle runs every layer")
    if args.strip and (args.strip[0] not in (128, 64) or not 1 <= args.strip[1] <= FRAME_ROWS):
        parser.error("a strip is 128 or 64 columns wide and 1 to 1,024 rows high")

    if not self_check():
        print("FAIL")
        return 1

    if args.strip:
        width, height = args.strip
        strip = Strip(width, height)
        for row in range(height):
            print("strip %d x %d row %d out at cycle %d" % (width, height, row, strip.row_out(row)))
        print("strip %d x %d last output at cycle %d, next strip's first transfer at cycle %d"
              % (width, height, strip.last_output(), strip.period()))
        return 0

    # Rows and strips of each width
    strips = {}
    for width in (128, 64):
        strip = Strip(width, args.height)
        strips[width] = strip
        row = strip.step_length(args.height // 2)
        slots = width // TILES * sum(layer.slots for layer in LAYERS)
        extra = strip.period() - row * args.height
        print(f"{width} columns: {row:,} cycles a row ({slots:,} of slots and {row - slots} of waits at the "
              f"six layer changes), {row / width:.2f} a pixel")
        print(f"  {args.height:,} rows: first launch at cycle {strip.first_launch():,}, last output at cycle "
              f"{strip.last_output():,}, next strip's first transfer at cycle {strip.period():,}")
        print(f"  the start and end add {extra:,} cycles, so the strip takes {strip.period() / row:.2f} row "
              f"periods, {strip.period() / (width * args.height):.2f} cycles a pixel")

    # The frame against the detector
    frame = sum(strips[width].period() for width in FRAME_STRIPS)
    pixels = FRAME_COLUMNS * args.height
    detector = DETECTOR_CYCLES * pixels
    slots = sum(width // TILES for width in FRAME_STRIPS) * sum(layer.slots for layer in LAYERS) * args.height
    print(f"frame of {FRAME_COLUMNS:,} x {args.height:,}, {FRAME_STRIPS.count(128)} strips of 128 columns and "
          f"{FRAME_STRIPS.count(64)} of 64 ({sum(FRAME_STRIPS):,} strip columns): {frame:,} cycles, "
          f"{frame / pixels:.2f} a frame pixel")
    print(f"  the detector's: {detector:,} cycles at {DETECTOR_CYCLES} a pixel, "
          f"{100 * (frame - detector) / detector:+.1f}% ({frame / CLOCK_GHZ / 1e6:.1f} ms against "
          f"{detector / CLOCK_GHZ / 1e6:.1f} ms at {CLOCK_GHZ} GHz)")
    print(f"  slots alone, with no wait at a layer change: {slots:,} cycles, {slots / pixels:.2f} a frame pixel")
    print(f"frame cycles: the frame takes {'no more than' if frame <= detector else 'MORE than'} the detector's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
