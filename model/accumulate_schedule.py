#!/usr/bin/env python3

import argparse
import multiprocessing
import sys
import time
from collections import deque

SET_B = 1 << 10
WRITE_STAGE, HISTORY_0, HISTORY_1, SRAM = range(4)


class Violation(Exception):
    pass


def bank_of(key):
    return ((key >> 8) & 4) | (key & 3)


def bump(value, key):
    if value is not None and value[0] == key:
        return (key, value[1] + 1) + value[2:]
    return value


def swap_value(value):
    if value is None:
        return None
    return (value[0] ^ SET_B,) + value[1:]


def swap_banks(entries):
    return tuple(swap_value(entries[bank ^ 4]) for bank in range(8))


# A stored value of a word is held as its deficit, the number of the word's issued bin
# writes that it does not contain. A bin must add onto a value whose deficit is exactly
# one more than its own. The set of the group in progress is always set A, because the
# state is mirrored at every group switch.
class Schedule:
    def __init__(self, first, count, framing):
        self.first = first
        self.count = count
        self.framing = framing
        self.buffered = 0

    def key_of(self, position):
        return (self.first + position) >> 1

    # a move is the position of the bin (or None), the group switch flag and the next
    # environment, which is the last-symbol flag of the group and the next position
    def moves(self, env):
        last, position = env
        moves = [(None, False, env)]
        if position < self.count:
            moves.append((position, False, (last, position + 1)))
            moves.append((None, False, (last, position + 1)))
            if self.framing and position > 0:
                moves.append((0, False, (last, 1)))
                moves.append((None, False, (last, 1)))
        if position == self.count or (self.framing and position > 0):
            for next_last in (False, True):
                moves.append((0, last, (next_last, 1)))
                moves.append((None, last, (next_last, 1)))
        return moves

    def step(self, state, move):
        env, stage_1, stage_2, stage_3, written_0, written_1, written_2, buffers, read_data, \
            inputs, output, lags = state
        position, switch, next_env = move
        if switch:
            if any(key & SET_B for key, _ in lags) or any(buffers[4:]) or any(inputs[4:]):
                return None
            for entry in (stage_1, stage_2, stage_3):
                if entry is not None and entry[0] & SET_B:
                    return None
        lag = dict(lags)

        # issue stage
        issue = None
        select = None
        if position is not None:
            issue = self.key_of(position) | (SET_B if switch else 0)
            select = SRAM
            for source, entry in ((WRITE_STAGE, stage_1), (HISTORY_0, stage_2),
                                  (HISTORY_1, stage_3)):
                if entry is not None and entry[0] == issue:
                    select = source
                    break
            held = buffers[bank_of(issue)]
            if held is not None and held[0] == issue and select == SRAM:
                raise Violation("word %d is read while its bank buffers a write of it"
                                % (issue & 0x3ff))
        read_bank = bank_of(issue) if select == SRAM else None

        new_inputs = [None] * 8
        if read_bank is not None:
            new_inputs[read_bank] = (issue, None)

        # add stage
        new_buffers = list(buffers)
        new_written = None
        write_bank = None
        if stage_3 is not None:
            key, deficit, source_select = stage_3
            source = (written_0, written_1, written_2, read_data)[source_select]
            if source is None or source[0] != key:
                raise Violation("bin of word %d adds onto another word" % (key & 0x3ff))
            if source[1] != deficit + 1:
                raise Violation("bin of word %d adds onto a value that lacks %d writes"
                                % (key & 0x3ff, source[1] - deficit - 1))
            new_written = (key, deficit)
            bank = bank_of(key)
            held = buffers[bank]
            if bank == read_bank:
                if held is not None and held[0] != key:
                    raise Violation("write of word %d waits while its bank buffers word %d"
                                    % (key & 0x3ff, held[0] & 0x3ff))
                new_buffers[bank] = (key, deficit)
                self.buffered += 1
            else:
                if held is not None and held[0] != key:
                    raise Violation("write of word %d overwrites the buffered write of word %d"
                                    % (key & 0x3ff, held[0] & 0x3ff))
                new_buffers[bank] = None
                new_inputs[bank] = (key, deficit)
                write_bank = bank

        # buffer retire
        for bank, held in enumerate(buffers):
            if held is not None and bank != read_bank and bank != write_bank:
                if new_inputs[bank] is not None:
                    raise Violation("bank %d takes a retire and another access" % bank)
                new_inputs[bank] = held
                new_buffers[bank] = None

        # read data register
        new_read_data = None
        if stage_2 is not None and stage_2[2] == SRAM:
            if output is None or output[0] != stage_2[0]:
                raise Violation("read data of word %d is not on the bank output"
                                % (stage_2[0] & 0x3ff))
            new_read_data = output

        # sram edge
        new_output = None
        for bank, operation in enumerate(inputs):
            if operation is None:
                continue
            key, deficit = operation
            if deficit is None:
                new_output = (key, lag.get(key, 0))
            elif deficit > lag.get(key, 0):
                raise Violation("older value of word %d overwrites a newer one" % (key & 0x3ff))
            elif deficit:
                lag[key] = deficit
            else:
                lag.pop(key, None)

        new_stage_1 = (issue, 0, select) if issue is not None else None
        stages = (new_stage_1, stage_1, stage_2)
        written = (new_written, written_0, written_1)

        # forwarding copies that no bin selects again
        kept = []
        for index, value in enumerate(written):
            wanted = False
            for delay in range(3 - index):
                entry = stages[2 - delay]
                if entry is not None and entry[2] == index + delay:
                    wanted = True
            kept.append(value if wanted else None)
        written = tuple(kept)

        # new version of the issued word
        new_inputs = tuple(new_inputs)
        new_buffers = tuple(new_buffers)
        if issue is not None:
            lag[issue] = lag.get(issue, 0) + 1
            stages = (new_stage_1, bump(stage_1, issue), bump(stage_2, issue))
            written = tuple(bump(value, issue) for value in written)
            new_buffers = tuple(bump(held, issue) for held in new_buffers)
            new_read_data = bump(new_read_data, issue)
            new_output = bump(new_output, issue)
            new_inputs = tuple(operation if operation is None or operation[1] is None
                               else bump(operation, issue) for operation in new_inputs)

        # every stale word has a write on its way
        for key in lag:
            bank = bank_of(key)
            if any(entry is not None and entry[0] == key for entry in stages):
                continue
            if new_buffers[bank] is not None and new_buffers[bank][0] == key:
                continue
            operation = new_inputs[bank]
            if operation is not None and operation[0] == key and operation[1] is not None:
                continue
            raise Violation("update of word %d is lost" % (key & 0x3ff))

        # interpolator reads, granted on a free bank with no write pending to the word
        pending = [entry[0] for entry in (stage_1, stage_2) if entry is not None]
        busy = [bank for bank, held in enumerate(buffers) if held is not None]
        if position is not None:
            busy.append(bank_of(issue))
        forward = None
        if stage_3 is not None:
            if bank_of(stage_3[0]) not in busy:
                forward = stage_3[0]
            busy.append(bank_of(stage_3[0]))
        for bank, operation in enumerate(new_inputs):
            if operation is not None and bank not in busy:
                raise Violation("bank %d is enabled but not marked busy" % bank)
        finished = 0 if switch or next_env == (True, self.count) else SET_B
        for key in lag:
            if (key & SET_B) < finished:
                continue
            bank = bank_of(key)
            if key in pending:
                continue
            # a bank busy only with the add stage's write of the word forwards that write
            if key == forward:
                if new_written[1]:
                    raise Violation("interpolator read of word %d is forwarded without %d writes"
                                    % (key & 0x3ff, new_written[1]))
                continue
            if bank in busy:
                continue
            raise Violation("interpolator read of word %d is granted before its last write"
                            % (key & 0x3ff))

        state = (next_env,) + stages + written + (new_buffers, new_read_data, new_inputs,
                                                  new_output, tuple(sorted(lag.items())))
        if switch:
            state = self.swap(state)
        return state

    def swap(self, state):
        env, stage_1, stage_2, stage_3, written_0, written_1, written_2, buffers, read_data, \
            inputs, output, lags = state
        return (env, swap_value(stage_1), swap_value(stage_2), swap_value(stage_3),
                swap_value(written_0), swap_value(written_1), swap_value(written_2),
                swap_banks(buffers), swap_value(read_data), swap_banks(inputs),
                swap_value(output), tuple(sorted((key ^ SET_B, value) for key, value in lags)))

    def explore(self, deadline):
        start = ((True, self.count), None, None, None, None, None, None, (None,) * 8, None,
                 (None,) * 8, None, ())
        seen = {start}
        queue = deque([start])
        idle_next = {}
        while queue:
            if time.monotonic() > deadline:
                raise TimeoutError
            state = queue.popleft()
            for move in self.moves(state[0]):
                try:
                    following = self.step(state, move)
                except Violation as error:
                    raise Violation("%s, from state %r" % (error, state))
                if following is None:
                    continue
                if move[0] is None and not move[1] and move[2] == state[0]:
                    idle_next[state] = following
                if following not in seen:
                    seen.add(following)
                    queue.append(following)

        # gaps always drain the pipeline and the buffers
        depth = {}
        for state in seen:
            path = []
            while state not in depth and state[1:] != start[1:]:
                path.append(state)
                state = idle_next[state]
                if len(path) > 16:
                    raise Violation("a gap of 16 cycles does not drain state %r" % (path[0],))
            base = depth.get(state, 0)
            for offset, visited in enumerate(reversed(path)):
                depth[visited] = base + offset + 1
        return len(seen)


def check(case):
    first, count, framing, limit = case
    schedule = Schedule(first, count, framing)
    try:
        states = schedule.explore(time.monotonic() + limit)
    except Violation as error:
        return case, "violation: %s" % error, 0, 0
    except TimeoutError:
        return case, "time limit reached", 0, 0
    return case, None, states, schedule.buffered


def main():
    parser = argparse.ArgumentParser(description="exhaustive check of the accumulator schedule")
    parser.add_argument("--counts", type=int, default=40, help="largest span count")
    parser.add_argument("--framing", action="store_true",
                        help="add the position restarts and early symbol ends of framing errors")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=float, default=55.0, help="time limit in seconds")
    arguments = parser.parse_args()

    started = time.monotonic()
    cases = [(first, count, arguments.framing, arguments.limit)
             for count in range(arguments.counts, 0, -1) for first in range(8)]
    # first 64 and count 1915 have the bank alignment of first 0 and count 35 at both ends
    cases.append((64, 35, arguments.framing, arguments.limit))
    states = 0
    buffered = 0
    with multiprocessing.Pool(arguments.jobs) as pool:
        for case, failure, case_states, case_buffered in pool.imap_unordered(check, cases):
            if failure is None and time.monotonic() - started > arguments.limit:
                failure = "time limit reached"
            if failure is not None:
                pool.terminate()
                print("FAIL first %d count %d: %s" % (case[0], case[1], failure))
                return 1
            states += case_states
            buffered += case_buffered
    print("PASS %d spans, %d states, %d buffered writes, %.1f s"
          % (len(cases), states, buffered, time.monotonic() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
