"""Cycle-level model of the Givens engine's schedule, giving ENGINE_CYCLES for one slot."""

import argparse
from collections import deque

BLOCK_CHIPS = 352
SLOT_CHIPS = 704
SF = 16
CHIP_CYCLES = 108
MIDAMBLE_CHIPS = 144
SLOT_POSITIONS = 864
MIDDLE_CHIP = 448

LANES = 2
ROWS_IN_FLIGHT = 8
R_SLOTS = 24
RING_MACROS = 4

# ROW SUPPLY
REQUESTS_OPEN = 4         # requested elements not yet in the output register
LOAD_AFTER_REQUEST = 4    # cycle of the move into the output register, after the request

# ENGINE, CYCLES AFTER THE EVENT
ANNOUNCE = 5              # admission to announcement, the pairs issue from the next cycle
DIAGONAL_OUT = 13         # admission to the new diagonal
LANE_OUT = 17             # issue to lane output
R_ROW_FREE = 7            # last issue of a pivot in a lane to the R row being free there
LOOP = ANNOUNCE + 1 + LANE_OUT

# RETIRE PATH
LANE_CREDITS = 8
DIAGONAL_CREDITS = 4
DIAGONAL_QUEUE = LANES    # queue index of the diagonals, after the lanes'


# COLUMN MAP

def lane_of(column):
    return (column ^ (column >> 1)) & 1


def first_in_lane(column, lane):
    while lane_of(column) != lane:
        column += 1
    return column


def next_in_lane(column):
    return column + (1 if column & 1 else 3)


# ROWS

def slot_rows(k_codes):
    """Rows in engine order as (chip, first column, span, finishing, last of the slot)."""
    rows = []
    for n in range(BLOCK_CHIPS):
        m, r = n >> 4, n % SF
        full = m >= 1 and r != SF - 1
        span = 2 * k_codes if full else k_codes
        first = (m - 1) * k_codes if full else m * k_codes
        for branch in range(2):
            finishing = branch == 1 and ((r == SF - 2 and m >= 1) or n == BLOCK_CHIPS - 1)
            rows.append((n, first, span, finishing, branch == 1 and n == BLOCK_CHIPS - 1))
    return rows


def row_stream(rows):
    """Elements as (row, position in the row, ring entry of a right-hand side or None)."""
    stream = []
    for index, (n, _, span, _, _) in enumerate(rows):
        stream.extend((index, position, None) for position in range(span))
        stream.append((index, span, n))
        stream.append((index, span + 1, BLOCK_CHIPS + n))
    return stream


def lane_pairs(k_codes):
    """Pairs each lane rotates in a slot, right-hand sides included."""
    pairs = [0] * LANES
    for _, first, span, _, _ in slot_rows(k_codes):
        last = first + span - 1
        for pivot in range(first, last + 1):
            for column in range(pivot + 1, last + 1):
                pairs[lane_of(column)] += 1
            for lane in range(LANES):
                pairs[lane] += 1
    return pairs


def pivots(k_codes):
    return sum(span for _, _, span, _, _ in slot_rows(k_codes))


# SAMPLE ARRIVAL
# A take is (cycle, ring entry): the cycle in which the ring takes the sample, with the engine start in cycle 0,
# and the entry counted from the slot's data chip 0.

def burst_takes():
    return [(-1, entry) for entry in range(SLOT_CHIPS)]


def chip_position(chip):
    return chip if chip < BLOCK_CHIPS else chip + MIDAMBLE_CHIPS


def chip_rate_takes(middle_lead=2, next_slot=True):
    """Data chip 448 taken middle_lead cycles before the start, one position every 108 cycles."""
    def cycle_of(position):
        return -middle_lead + (position - chip_position(MIDDLE_CHIP)) * CHIP_CYCLES

    takes = [(cycle_of(chip_position(chip)), chip) for chip in range(SLOT_CHIPS)]
    if next_slot:
        takes += [(cycle_of(SLOT_POSITIONS + chip_position(chip)), SLOT_CHIPS + chip) for chip in range(SLOT_CHIPS)]
    return takes


# ENGINE STATE

class Row:
    def __init__(self, index, first, span, finishing, last_of_slot):
        self.index = index
        self.first = first
        self.last = first + span - 1
        self.finishing = finishing
        self.last_of_slot = last_of_slot
        self.complete = False
        self.next_pivot = first
        self.x_ready = True
        self.awaiting_announce = False
        self.pivot = None
        self.pivot_finishes = False
        self.announced = None
        self.streams = [None] * LANES     # per lane [next column, right-hand side next, forward next]
        self.banks = [0] * LANES
        self.lanes_done = [False] * LANES


class EngineSchedule:
    def __init__(self, k_codes, takes, trace=False):
        self.k = k_codes
        self.rows = slot_rows(k_codes)
        self.stream = row_stream(self.rows)
        self.row_limit = min(2 * k_codes, ROWS_IN_FLIGHT)
        self.trace = [] if trace else None
        self.taken_at_start = sum(1 for cycle, _ in takes if cycle <= 0)
        self.take_in = {cycle: entry for cycle, entry in takes if cycle > 0}

    def log(self, cycle, *event):
        if self.trace is not None:
            self.trace.append((cycle,) + event)

    def finishes(self, row, pivot):
        return row.finishing and pivot - row.first < self.k

    def run(self, limit=500_000):
        taken = self.taken_at_start
        requested = 0
        loads = deque()              # cycle from which each requested element can load
        buffered = 0
        open_requests = 0
        offered = None
        loaded = 0

        flight = deque()             # oldest first
        receiving = None
        busy_r = [set() for _ in range(LANES)]
        frees = deque()              # (cycle the R row is free, lane, R slot)
        lanes = [deque() for _ in range(LANES)]
        announcements = deque()
        diagonals = deque()
        queued = [0] * (LANES + 1)
        lane_credits_used = [0] * LANES
        diagonal_credits_used = 0
        retire_next = 0
        retire_port = False
        last_row_released = False

        for cycle in range(1, limit):
            # END OF THE RUN
            if last_row_released and not any(queued) and not retire_port:
                return cycle

            # ROW HAND-OVER
            take = offered is not None and not (
                self.stream[offered][1] == 0 and len(flight) >= self.row_limit)

            # LANE OUTPUTS
            outputs = [(lane,) + lanes[lane].popleft()[1:] for lane in range(LANES)
                       if lanes[lane] and lanes[lane][0][0] == cycle]
            forwarded = {id(row) for _, row, tags in outputs if tags["forward"]}

            # PIVOT ADMISSION
            admit = None
            for position, row in enumerate(flight):
                pivot = row.next_pivot
                if not row.complete or pivot > row.last:
                    continue
                if not (row.x_ready or id(row) in forwarded):
                    continue
                if row.awaiting_announce or any(row.streams):
                    continue
                if any(pivot % R_SLOTS in busy_r[lane] for lane in range(LANES)):
                    continue
                if position > 0 and flight[position - 1].next_pivot <= pivot <= flight[position - 1].last:
                    continue
                if self.finishes(row, pivot) and diagonal_credits_used == DIAGONAL_CREDITS:
                    continue
                admit = row
                break

            # LANE ISSUE
            issues = [None] * LANES
            for lane in range(LANES):
                ready = [row for row in flight if row.streams[lane] is not None and row.banks[lane] > 0
                         and not (row.pivot_finishes and lane_credits_used[lane] == LANE_CREDITS)]
                forwards = [row for row in ready if row.streams[lane][2]]
                if forwards or ready:
                    issues[lane] = min(forwards or ready, key=lambda row: row.announced)

            # ROW RELEASE
            release = bool(flight) and all(flight[0].lanes_done)

            # RETIRE PICK
            pick = None
            for step in range(LANES + 1):
                source = (retire_next + step) % (LANES + 1)
                if queued[source]:
                    pick = source
                    break

            # ROW REQUEST
            load = buffered > 0 and (offered is None or take)
            request = False
            if requested < len(self.stream) and open_requests < REQUESTS_OPEN:
                row_index, _, entry = self.stream[requested]
                if taken >= BLOCK_CHIPS + 1 + self.rows[row_index][0]:
                    request = True
                    if entry is not None and cycle in self.take_in:
                        if self.take_in[cycle] % RING_MACROS == entry % RING_MACROS:
                            request = False
                            self.log(cycle, "refused", requested)

            # UPDATE: ROW ELEMENT
            if take:
                row_index, position, _ = self.stream[offered]
                _, first, span, finishing, last_of_slot = self.rows[row_index]
                self.log(cycle, "element", row_index, position)
                if position == 0:
                    receiving = Row(row_index, first, span, finishing, last_of_slot)
                    flight.append(receiving)
                elif position < span:
                    receiving.banks[lane_of(first + position)] += 1
                else:
                    receiving.banks[position - span] += 1
                    receiving.complete = position == span + 1

            # UPDATE: ADMISSION
            if admit is not None:
                pivot = admit.next_pivot
                self.log(cycle, "admit", admit.index, pivot)
                admit.x_ready = False
                admit.awaiting_announce = True
                admit.next_pivot += 1
                for lane in range(LANES):
                    busy_r[lane].add(pivot % R_SLOTS)
                announcements.append((cycle + ANNOUNCE, admit, pivot))
                if self.finishes(admit, pivot):
                    diagonals.append(cycle + DIAGONAL_OUT)
                    diagonal_credits_used += 1

            # UPDATE: ISSUE
            for lane, row in enumerate(issues):
                if row is None:
                    continue
                column, rhs, forward = row.streams[lane]
                last_pivot = row.pivot == row.last
                tags = {
                    "forward": forward,
                    "back": not forward and not last_pivot,
                    "retire": row.pivot_finishes,
                    "done": rhs and last_pivot,
                }
                self.log(cycle, "issue", lane, row.index, row.pivot, "rhs" if rhs else column)
                lanes[lane].append((cycle + LANE_OUT, row, tags))
                row.banks[lane] -= 1
                if row.pivot_finishes:
                    lane_credits_used[lane] += 1
                if rhs:
                    row.streams[lane] = None
                    frees.append((cycle + R_ROW_FREE, lane, row.pivot % R_SLOTS))
                elif next_in_lane(column) > row.last:
                    row.streams[lane] = [column, True, False]
                else:
                    row.streams[lane] = [next_in_lane(column), False, False]

            # UPDATE: LANE OUTPUT
            for lane, row, tags in outputs:
                if tags["forward"] and row is not admit:
                    row.x_ready = True
                if tags["back"]:
                    row.banks[lane] += 1
                if tags["retire"]:
                    queued[lane] += 1
                if tags["done"]:
                    row.lanes_done[lane] = True

            # UPDATE: ANNOUNCEMENT
            while announcements and announcements[0][0] == cycle:
                _, row, pivot = announcements.popleft()
                row.awaiting_announce = False
                row.pivot = pivot
                row.pivot_finishes = self.finishes(row, pivot)
                row.announced = cycle
                for lane in range(LANES):
                    column = first_in_lane(pivot + 1, lane)
                    row.streams[lane] = [column, column > row.last, column == pivot + 1 and column <= row.last]

            # UPDATE: R ROWS, DIAGONALS, RELEASE
            while frees and frees[0][0] == cycle + 1:
                _, lane, r_slot = frees.popleft()
                busy_r[lane].discard(r_slot)

            while diagonals and diagonals[0] == cycle:
                diagonals.popleft()
                queued[DIAGONAL_QUEUE] += 1

            if release:
                row = flight.popleft()
                self.log(cycle, "release", row.index)
                last_row_released = last_row_released or row.last_of_slot

            # UPDATE: RETIRE PORT
            retire_port = pick is not None
            if pick is not None:
                queued[pick] -= 1
                if pick == DIAGONAL_QUEUE:
                    diagonal_credits_used -= 1
                else:
                    lane_credits_used[pick] -= 1
                retire_next = (pick + 1) % (LANES + 1)

            # UPDATE: ROW SUPPLY
            if cycle in self.take_in:
                taken += 1
            if take:
                offered = None
            if load:
                offered = loaded
                loaded += 1
                buffered -= 1
                open_requests -= 1
            while loads and loads[0] == cycle + 1:
                loads.popleft()
                buffered += 1
            if request:
                loads.append(cycle + LOAD_AFTER_REQUEST)
                open_requests += 1
                requested += 1

        raise RuntimeError(f"engine run of K {self.k} did not end within {limit} cycles")


def engine_cycles(k_codes, takes=None, trace=False):
    schedule = EngineSchedule(k_codes, burst_takes() if takes is None else takes, trace)
    return schedule.run(), schedule.trace


def bounds(k_codes):
    """Lane bound (busier lane's pairs) and loop bound (pivots x LOOP cycles over the rows in flight)."""
    return max(lane_pairs(k_codes)), pivots(k_codes) * LOOP // min(2 * k_codes, ROWS_IN_FLIGHT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--k", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--lead", type=int, default=2, help="chip rate: cycles from data chip 448 to the start")
    parser.add_argument("--last-slot", action="store_true", help="chip rate: no slot follows")
    args = parser.parse_args()

    print("K  burst  chip rate  lane bound  loop bound")
    for k_codes in args.k:
        burst, _ = engine_cycles(k_codes, burst_takes())
        chip_rate, _ = engine_cycles(k_codes, chip_rate_takes(args.lead, not args.last_slot))
        lane_bound, loop_bound = bounds(k_codes)
        print(f"{k_codes}  {burst:6d}  {chip_rate:9d}  {lane_bound:10d}  {loop_bound:10d}")


if __name__ == "__main__":
    main()
