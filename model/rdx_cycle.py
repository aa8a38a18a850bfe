#!/usr/bin/env python3
# cycle model of the group, the link and merge credit loops, for throughput by key order
import argparse
import random
import sys

F = 64
L = 256 // F
SLOTS = 4 * L
SLOT_MOD = 2 * SLOTS
LINE_MOD = 2 * L


def gray_offset(fine):
    low = fine & 3
    total = (low >> 1) << 1 | ((low >> 1) ^ (low & 1))
    digit = 2
    while digit < F.bit_length() - 1:
        total += fine >> digit
        digit += 2
    return total & 3


OFFSET = [gray_offset(p) for p in range(F)]
assert [OFFSET[p] for p in range(4)] == [0, 1, 3, 2]


class Splitter:
    # west buffer, distribution register, word queues and link ports as in the splitter
    def __init__(self):
        self.in_flight = []          # (arrival cycle, beat) between the west port and the buffer
        self.buffer = []
        self.credit_returns = []
        self.credits = 8
        self.write_one = [0] * 4
        self.write_two = [0] * 4
        self.distribution = None
        self.queue = [[] for _ in range(4)]
        self.link_credits = [64] * 4
        self.credit_available = [1] * 4
        self.credit_returned = [0] * 4
        self.link = [None] * 4

    @staticmethod
    def words(beat):
        out = [[] for _ in range(4)]
        for group in range(4):
            items = [item for item in beat if item[0] == group]
            for index in range(0, len(items), 2):
                out[group].append(items[index:index + 2])
        return out

    def step(self, cycle, source, link_credit):
        # sender
        if self.credits > 0:
            self.in_flight.append((cycle + 2, source()))
            self.credits -= 1
        self.credits += sum(1 for when in self.credit_returns if when == cycle)
        self.credit_returns = [when for when in self.credit_returns if when > cycle]
        arriving = [beat for when, beat in self.in_flight if when == cycle]
        self.in_flight = [(when, beat) for when, beat in self.in_flight if when > cycle]
        self.buffer.extend(arriving)

        # queue sends and room, from registers
        send = [bool(self.queue[g]) and self.credit_available[g] for g in range(4)]
        room_one = []
        room_two = []
        for g in range(4):
            occupancy = len(self.queue[g])
            fits_three = not (occupancy > 3 or (occupancy > 2 and self.write_one[g]) or (occupancy > 1 and self.write_two[g]))
            fits_two = not (occupancy > 2 or (occupancy > 1 and self.write_one[g]) or (occupancy > 0 and self.write_two[g]))
            room_one.append(send[g] or fits_three)
            room_two.append(fits_three if send[g] else fits_two)
        leaving = None
        if self.buffer:
            words = self.words(self.buffer[0])
            if all((len(words[g]) == 0 or room_one[g]) and (len(words[g]) < 2 or room_two[g]) for g in range(4)):
                leaving = self.buffer.pop(0)
                self.credit_returns.append(cycle + 3)

        # edge
        links = [None] * 4
        for g in range(4):
            links[g] = self.link[g]
            self.link[g] = self.queue[g].pop(0) if send[g] else None
        if self.distribution is not None:
            for g, group_words in enumerate(self.words(self.distribution)):
                self.queue[g].extend(group_words)
        self.distribution = leaving
        words = self.words(leaving) if leaving is not None else [[] for _ in range(4)]
        self.write_one = [len(w) >= 1 for w in words]
        self.write_two = [len(w) >= 2 for w in words]
        for g in range(4):
            self.link_credits[g] += -int(send[g]) + self.credit_returned[g]
            self.credit_available[g] = self.link_credits[g] != 0
            self.credit_returned[g] = link_credit[g]
        return links


class Group:
    # mode "built": bank offset fixed per partition; "line": a line's first bank chosen at its first write
    def __init__(self, mode="built", policy="rotate", trace=None, width=4, bypass=False):
        self.mode = mode
        self.bypass = bypass
        self.lfsr = 0xACE1
        self.forward = {}
        self.width = width
        self.window = []                    # wide window: (bank, fine, line index, last, tuple), oldest first
        self.policy = policy
        self.trace = trace
        # fifo
        self.input_word = None
        self.fifo = []
        self.write_count = 0
        self.take_count = 0
        self.head = None
        self.spare = None
        self.ingress_credit = 0
        # window
        self.stage = None
        self.stage_same = False
        self.stage_merged = False
        self.stage_done = [False, False]
        self.stage_slot = [0, 0]
        self.stage_used = [0, 0]
        self.stage_off = [None, None]
        self.bank_valid = [False] * 4
        self.bank_entry = [None] * 4        # (fine, line index, last, tuple)
        self.assign_valid = [False, False]
        self.assign_fine = [0, 0]
        self.assign_slot = [0, 0]
        self.assign_off = [None, None]
        self.stall_full = False
        self.stall_fine = 0
        self.pointer = 0
        # partition state
        self.slot = [0] * F
        self.done = [0] * F
        self.line = [0] * F
        self.current_off = [0] * F
        self.line_off = [[OFFSET[p]] * L for p in range(F)]
        self.update_valid = False
        self.update_fine = 0
        self.update_line = 0
        # scheduler
        self.credits = 2
        self.credit_ready = True
        self.completions = 0
        self.ready_lines = 0
        self.ready_pair = False
        self.line_pending = False
        self.issue_fine = 0
        self.landing_line = False
        self.landing_fine = 0
        self.landing_full = False
        self.landing_off = 0
        self.landing_lines = []
        # banks
        self.memory = [[None] * 256 for _ in range(4)]
        self.read_out = [None] * 4
        self.egress = None
        # counters
        self.writes = 0
        self.reads = 0
        self.cycles = 0
        self.clash_cycles = 0

    # bank of a slot whose line is already open, else None (chosen at its first write)
    def lookup(self, fine):
        slot = self.slot[fine]
        if fine in self.forward:
            slot, off_forward = self.forward[fine]
            used = (slot - 4 * self.line[fine]) % SLOT_MOD
            if self.mode in ("built", "wide"):
                return slot, used, OFFSET[fine]
            return slot, used, off_forward if slot % 4 else None
        used = (slot - 4 * self.line[fine]) % SLOT_MOD
        if self.mode == "built":
            off = OFFSET[fine]
        else:
            off = self.current_off[fine] if slot % 4 else None
        return slot, used, off

    def choose(self, avoid, free):
        # first free bank from the rotating pointer, from a pseudo-random one, or the lowest one
        start = self.pointer if self.policy == "rotate" else 0
        if self.policy == "random":
            start = self.lfsr & 3
        for step in range(4):
            bank = (start + step) % 4
            if bank not in avoid and free[bank]:
                return bank
        return None

    def step(self, ingress_word, egress_credit):
        self.cycles += 1
        # free-running 16-bit lfsr for the random first-bank rule
        self.lfsr = ((self.lfsr >> 1) ^ (0xB400 if self.lfsr & 1 else 0)) & 0xFFFF
        window_empty = not self.window if self.mode == "wide" else not any(self.bank_valid)
        line_read = self.line_pending and self.credit_ready and (window_empty or self.stall_full or self.ready_pair)

        # wide window: for each bank the oldest entry whose partition has no older entry left
        selected = []
        if self.mode == "wide" and not line_read:
            seen = set()
            used_banks = set()
            for index, entry in enumerate(self.window):
                if entry[0] not in used_banks and entry[1] not in seen:
                    selected.append(index)
                    used_banks.add(entry[0])
                seen.add(entry[1])

        # window
        valid = self.stage is not None
        second = valid and len(self.stage) == 2
        pending = [valid and not self.stage_done[0], second and not self.stage_done[1]]
        merged = self.stage_merged
        fines = [item[0] for item in self.stage] if valid else [None, None]
        if valid and not second:
            fines.append(fines[0])
        slot = [self.stage_slot[0], (self.stage_slot[0] + 1) % SLOT_MOD if merged else self.stage_slot[1]]
        room = [self.stage_used[0] < SLOTS,
                self.stage_used[0] < SLOTS - 1 if merged else self.stage_used[1] < SLOTS]
        wanted = [pending[0] and room[0], pending[1] and room[1]]
        # banks: fixed by the open line, or chosen now for the first slot of a line
        offs = [self.stage_off[0], (self.stage_off[0] if merged else self.stage_off[1])]
        if merged and slot[1] % 4 == 0:
            offs[1] = None
        free = [True] * 4 if not line_read else [not v for v in self.bank_valid]
        banks = [None, None]
        chosen = [False, False]
        if self.mode in ("built", "wide"):
            banks = [(slot[0] + OFFSET[fines[0]]) % 4 if valid else 0,
                     (slot[1] + OFFSET[fines[1]]) % 4 if valid else 0]
        else:
            if offs[0] is not None:
                banks[0] = (slot[0] + offs[0]) % 4
            if offs[1] is not None and not (merged and offs[0] is None):
                banks[1] = (slot[1] + offs[1]) % 4
            if wanted[0] and banks[0] is None:
                avoid = [banks[1]] if (wanted[1] and banks[1] is not None) else []
                banks[0] = self.choose(avoid, free)
                chosen[0] = banks[0] is not None
            if merged and offs[0] is None:
                banks[1] = None if banks[0] is None else (banks[0] + 1) % 4
            elif wanted[1] and banks[1] is None:
                avoid = [banks[0]] if (wanted[0] and banks[0] is not None) else []
                banks[1] = self.choose(avoid, free)
                chosen[1] = banks[1] is not None
        clash = (not merged) and banks[0] is not None and banks[0] == banks[1]
        take = [False, False]
        if self.mode == "wide":
            space = self.width - len(self.window) + len(selected)
            free = [space >= 1] * 4
            clash = False
        if self.mode == "wide":
            take[0] = wanted[0] and space >= 1
            take[1] = wanted[1] and (self.stage_done[0] or take[0]) and space >= 1 + int(take[0])
        elif wanted[0] and banks[0] is not None and free[banks[0]]:
            take[0] = True
        if (self.mode != "wide" and wanted[1] and banks[1] is not None and free[banks[1]] and (self.stage_done[0] or take[0])
                and not (take[0] and clash)):
            take[1] = True
        if valid and wanted[0] and wanted[1] and clash and not line_read:
            self.clash_cycles += 1
        finish = valid and (self.stage_done[0] or take[0]) and (not second or self.stage_done[1] or take[1])

        head = self.head
        head_blocked = False
        if head is not None:
            for item in head:
                f = item[0]
                if ((pending[0] and fines[0] == f) or (pending[1] and fines[1] == f)
                        or (self.assign_valid[0] and self.assign_fine[0] == f)
                        or (self.assign_valid[1] and self.assign_fine[1] == f)
                        or (self.update_valid and self.update_fine == f)):
                    head_blocked = True
        if self.bypass:
            head_blocked = False
        head_advance = head is not None and not head_blocked and (not valid or finish)
        entry_free = valid and finish

        # slot claims, registered toward the partition state
        same = self.stage_same
        claim_valid = [take[0], take[1] and not (take[0] and same)]
        claim_slot = [(self.stage_slot[0] + (2 if (take[1] and same) else 1)) % SLOT_MOD, (self.stage_slot[1] + 1) % SLOT_MOD]
        last_off = [(banks[i] - slot[i]) % 4 if take[i] else None for i in range(2)]
        claim_off = [last_off[1] if (take[1] and same) else last_off[0], last_off[1]]

        # partition state, from registers
        complete = [self.window[index][1] for index in selected if self.window[index][3]]
        for b in range(4):
            if self.bank_valid[b] and not line_read and self.bank_entry[b][2]:
                complete.append(self.bank_entry[b][0])
        ready = [(self.done[p] - self.line[p]) % LINE_MOD != 0 for p in range(F)]

        # scheduler
        issue_fire = line_read
        masked = ready[:]
        if self.line_pending:
            masked[self.issue_fine] = False
        if self.update_valid:
            masked[self.update_fine] = False
        pick = next((p for p in range(F) if masked[p]), None)
        stall_pick = (self.stall_full and ready[self.stall_fine]
                      and not (self.line_pending and self.stall_fine == self.issue_fine)
                      and not (self.update_valid and self.stall_fine == self.update_fine))
        issue_load = not self.line_pending or issue_fire

        # ---- edge ----
        if self.trace is not None:
            self.trace.append((self.cycles, line_read, [self.bank_valid[b] for b in range(4)], pending, banks, take,
                               fines, len(self.fifo) + (self.head is not None)))
        # egress register and bank outputs
        read_issue = self.issue_fine
        line_before = self.line[read_issue]
        out = self.egress
        egress = None
        if self.landing_line:
            lanes = [self.read_out[(lane + self.landing_off) % 4] for lane in range(4)]
            egress = (self.landing_fine, lanes)
        self.egress = egress

        # scheduler registers
        credits_next = self.credits + egress_credit - int(issue_fire)
        self.credits = credits_next
        self.credit_ready = credits_next != 0
        ready_next = self.ready_lines + self.completions - int(self.landing_line)
        self.ready_lines = ready_next
        self.ready_pair = ready_next > 1
        self.completions = len(complete)

        if line_read:
            address = self.issue_fine * L + self.line[self.issue_fine] % L
            self.read_out = [self.memory[b][address] for b in range(4)]
            self.reads += 1
        else:
            for b in range(4):
                if self.bank_valid[b]:
                    fine, index, _, item = self.bank_entry[b]
                    self.memory[b][fine * L + index] = item
                    self.writes += 1
            for index in selected:
                bank, fine, line_index, _, item = self.window[index]
                self.memory[bank][fine * L + line_index] = item
                self.writes += 1
            self.window = [entry for index, entry in enumerate(self.window) if index not in selected]

        # landing
        self.landing_line = line_read
        if line_read:
            self.landing_fine = self.issue_fine
            self.landing_off = self.line_off[self.issue_fine][self.line[self.issue_fine] % L]
        if issue_load:
            self.line_pending = pick is not None
            if pick is not None:
                self.issue_fine = self.stall_fine if stall_pick else pick

        # partition state registers
        read_fine = self.update_fine if self.update_valid else None
        for fine in complete:
            self.done[fine] = (self.done[fine] + 1) % LINE_MOD
        if read_fine is not None:
            self.line[read_fine] = self.update_line
        for i in (0, 1):
            if self.assign_valid[i]:
                fine = self.assign_fine[i]
                if i == 0 and self.assign_valid[1] and self.assign_fine[1] == fine:
                    continue
                self.slot[fine] = self.assign_slot[i]
        for i in (0, 1):
            if self.assign_valid[i] and self.mode == "line":
                self.current_off[self.assign_fine[i]] = self.assign_off[i]
        self.update_valid = line_read
        if line_read:
            self.update_fine = read_issue
            self.update_line = (line_before + 1) % LINE_MOD

        # window registers: bank registers
        if self.mode == "wide":
            for i in (0, 1):
                if take[i]:
                    s_i = slot[i]
                    self.window.append((banks[i], fines[i], (s_i // 4) % L, s_i % 4 == 3, self.stage[i]))
        for b in range(4):
            if self.mode == "wide":
                break
            load = None
            for i in (0, 1):
                if take[i] and banks[i] == b:
                    load = i
            if load is not None:
                fine = fines[load]
                s = slot[load]
                self.bank_entry[b] = (fine, (s // 4) % L, s % 4 == 3, self.stage[load])
                self.bank_valid[b] = True
                if self.mode == "line" and s % 4 == 0:
                    self.line_off[fine][(s // 4) % L] = (b - s) % 4
            else:
                self.bank_valid[b] = self.bank_valid[b] and line_read
        if any(chosen):
            self.pointer = (self.pointer + 1) % 4
        self.assign_valid = claim_valid
        self.assign_fine = [fines[0], fines[1]]
        self.assign_slot = claim_slot
        self.assign_off = claim_off
        self.stall_full = valid and (not room[0] if pending[0] else (pending[1] and not room[1]))
        self.stall_fine = fines[0] if pending[0] else fines[1]

        # stage copies, with this cycle's claims forwarded when bypassing
        self.forward = {}
        if self.bypass:
            for i in (0, 1):
                if claim_valid[i]:
                    self.forward[fines[i]] = (claim_slot[i], claim_off[i])
        if head_advance:
            new = head
            self.stage = new
            self.stage_same = len(new) == 2 and new[0][0] == new[1][0]
            self.stage_merged = self.stage_same
            self.stage_done = [False, False]
            for i in range(2):
                fine = new[i][0] if i < len(new) else new[0][0]
                s, u, off = self.lookup(fine)
                self.stage_slot[i] = s
                self.stage_used[i] = u
                self.stage_off[i] = off
        else:
            if valid and finish:
                self.stage = None
            self.stage_merged = self.stage_merged and not take[0]
            self.stage_done = [self.stage_done[0] or take[0], self.stage_done[1] or take[1]]
            for i in range(2):
                taken = int(take[i]) + int(take[1 - i] and same)
                read_hit = read_fine is not None and valid and fines[i] == read_fine
                self.stage_used[i] = (self.stage_used[i] - (4 if read_hit else 0) + taken) % SLOT_MOD
                if taken:
                    self.stage_slot[i] = (self.stage_slot[i] + taken) % SLOT_MOD
                    last = i if take[i] else 1 - i
                    if take[0] and take[1] and same:
                        last = 1
                    off = (banks[last] - slot[last]) % 4
                    self.stage_off[i] = off if self.stage_slot[i] % 4 else None
                    if self.mode in ("built", "wide"):
                        self.stage_off[i] = OFFSET[fines[i]]

        # fifo: input register, side array, head and spare
        take_word = bool(self.fifo) and not (self.head is not None and self.spare is not None)
        word = self.fifo.pop(0) if take_word else None
        if self.head is None or head_advance:
            if self.spare is not None:
                self.head, self.spare = self.spare, word
            else:
                self.head = word
        elif word is not None:
            self.spare = word
        if self.input_word is not None:
            self.fifo.append(self.input_word)
        self.input_word = ingress_word
        credit = self.ingress_credit
        self.ingress_credit = int(entry_free)
        return credit, out


class Merge:
    # two entries a group, a round robin over the groups, east credits always available
    def __init__(self):
        self.entries = [[] for _ in range(4)]
        self.waiting = [False] * 4
        self.credit = [0] * 4
        self.mask = [True] * 4
        self.arbitration = None
        self.east = None

    def step(self, egress):
        candidates = [self.waiting[g] and self.mask[g] for g in range(4)]
        if not any(candidates):
            candidates = self.waiting[:]
        grant = next((g for g in range(4) if candidates[g]), None)
        self.east = self.arbitration
        self.arbitration = None
        credits = self.credit
        self.credit = [0] * 4
        if grant is not None:
            self.arbitration = self.entries[grant].pop(0)
            self.credit[grant] = 1
            self.mask = [g > grant for g in range(4)]
        for g in range(4):
            if egress[g] is not None:
                self.entries[g].append(egress[g])
        self.waiting = [bool(self.entries[g]) for g in range(4)]
        return credits, self.east


# key orders, each a function that gives the next (group, fine)
def order_random(groups, seed):
    generator = random.Random(seed)

    def next_item():
        return generator.choice(groups), generator.randrange(F)
    return next_item


def order_cycle(groups, first, cycle, seed):
    generator = random.Random(seed)
    queues = {g: list(first) for g in groups}
    positions = {g: 0 for g in groups}

    def next_item():
        g = generator.choice(groups)
        if queues[g]:
            return g, queues[g].pop(0)
        fine = cycle[positions[g]]
        positions[g] = (positions[g] + 1) % len(cycle)
        return g, fine
    return next_item


def priming(offset):
    first = []
    for fine in range(F):
        first.extend([fine] * ((4 - offset(fine)) % 4))
    return first


ORDERS = {
    "aligned": lambda seed: order_cycle([3], priming(lambda p: OFFSET[p]), list(range(F)), seed),
    "uniform": lambda seed: order_random([0, 1, 2, 3], seed),
    "skewed": lambda seed: order_random([seed % 4], seed),
    "stride": lambda seed: order_cycle([1], [], list(range(0, F, 4)), seed),
    "primed": lambda seed: order_cycle([2], priming(lambda p: p % 4), list(range(F)), seed),
    "primed_spread": lambda seed: order_cycle([0, 1, 2, 3], priming(lambda p: p % 4), list(range(F)), seed),
}

def order_hot(count, seed):
    generator = random.Random(seed)
    hot = generator.sample(range(F), count)

    def next_item():
        return 3, generator.choice(hot)
    return next_item


# order built against a bank rule: starts of lines are paired with each other, and every other
# tuple with one of another partition whose next slot lies in the same bank (as predicted for write cycles)
def order_against(mode, policy):
    sent = [0] * F
    offset = [OFFSET[p] for p in range(F)]
    last_used = [0] * F
    state = {"pointer": 0, "count": 0, "pending": []}

    def bank_of(p):
        if mode == "line" and sent[p] % 4 == 0:
            return None
        return (sent[p] + offset[p]) % 4

    def choose(avoid):
        start = state["pointer"] if policy == "rotate" else 0
        for step in range(4):
            bank = (start + step) % 4
            if bank not in avoid:
                return bank
        return None

    def send(p, bank):
        if mode == "line" and sent[p] % 4 == 0:
            offset[p] = (bank - sent[p]) % 4
        sent[p] += 1
        state["count"] += 1
        last_used[p] = state["count"]

    def next_word():
        starts = sorted([p for p in range(F) if bank_of(p) is None], key=lambda p: last_used[p])
        buckets = {b: sorted([p for p in range(F) if bank_of(p) == b], key=lambda p: last_used[p]) for b in range(4)}
        if len(starts) >= 2:
            first, second = starts[0], starts[1]
            bank_first = choose([])
            bank_second = choose([bank_first])
            state["pointer"] = (state["pointer"] + 1) % 4
            send(first, bank_first)
            send(second, bank_second)
            return [first, second]
        usable = [b for b in range(4) if len(buckets[b]) >= 2]
        if usable:
            bank = max(usable, key=lambda b: (len(buckets[b]), -last_used[buckets[b][0]]))
            first, second = buckets[bank][0], buckets[bank][1]
            send(first, bank)
            send(second, bank)
            return [first, second]
        everyone = sorted(range(F), key=lambda p: last_used[p])
        first, second = everyone[0], everyone[1]
        for p, other in ((first, second), (second, first)):
            bank = bank_of(p)
            if bank is None:
                other_bank = bank_of(other)
                bank = choose([] if other_bank is None else [other_bank])
                state["pointer"] = (state["pointer"] + 1) % 4
            send(p, bank)
        return [first, second]

    def next_item():
        if not state["pending"]:
            state["pending"] = next_word()
        return 3, state["pending"].pop(0)
    return next_item


ORDERS.update({
    "stride1": lambda seed: order_cycle([3], [], list(range(F)), seed),
    "stride2": lambda seed: order_cycle([3], [], list(range(0, F, 2)), seed),
    "stride8": lambda seed: order_cycle([3], [], list(range(0, F, 8)), seed),
    "stride16": lambda seed: order_cycle([3], [], list(range(0, F, 16)), seed),
    "stride32": lambda seed: order_cycle([3], [], list(range(0, F, 32)), seed),
    "cycle2": lambda seed: order_cycle([3], [], [5, 9], seed),
    "cycle3": lambda seed: order_cycle([3], [], [5, 9, 12], seed),
    "cycle5": lambda seed: order_cycle([3], [], [1, 6, 11, 12, 30], seed),
    "single": lambda seed: order_cycle([3], [], [17], seed),
    "hot8": lambda seed: order_hot(8, seed),
    "against_built": lambda seed: order_against("built", "lowest"),
    "against_lowest": lambda seed: order_against("line", "lowest"),
    "against_rotate": lambda seed: order_against("line", "rotate"),
})

# settle and window as in the bench
WINDOWS = {"aligned": (150, 500), "uniform": (400, 2000), "skewed": (150, 500), "stride": (150, 500),
           "primed": (150, 500), "primed_spread": (200, 1000)}


def run(order, seed=1, mode="built", policy="rotate", settle=None, length=None, trace=None, width=4, bypass=False):
    if settle is None:
        settle, length = WINDOWS.get(order, (150, 500))
    source_item = ORDERS[order](seed)
    sequence = {}
    expected = {}

    def source():
        beat = []
        for _ in range(4):
            g, fine = source_item()
            number = sequence.get((g, fine), 0)
            sequence[(g, fine)] = number + 1
            beat.append((g, (fine, number)))
        return beat

    splitter = Splitter()
    groups = [Group(mode, policy, trace if g == 3 else None, width, bypass) for g in range(4)]
    merge = Merge()
    link_credit = [0] * 4
    egress_credit = [0] * 4
    tuples = 0
    for cycle in range(settle + length):
        link_credit = [group.ingress_credit for group in groups]
        egress_credit = merge.credit[:]
        links = splitter.step(cycle, source, link_credit)
        egress = []
        for g in range(4):
            word = None
            if links[g] is not None:
                word = [item[1] for item in links[g]]
                word = [(item[0], item) for item in word]
            _, out = groups[g].step(word, egress_credit[g])
            egress.append(None if out is None else (g,) + out)
        _, east = merge.step(egress)
        if east is not None:
            g, fine, lanes = east
            base = expected.get((g, fine), 0)
            for lane, item in enumerate(lanes):
                if item is None or item[1] != (fine, base + lane):
                    raise AssertionError(f"cycle {cycle}: group {g} partition {fine} lane {lane} holds {item}, "
                                         f"expected tuple {base + lane}")
            expected[(g, fine)] = base + 4
            if cycle >= settle:
                tuples += 4
    return tuples * 1000 // length, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", default="built", choices=["built", "line", "wide"])
    parser.add_argument("--width", type=int, default=4, help="entries of the wide window")
    parser.add_argument("--bypass", action="store_true", help="forward slot claims to the next word")
    parser.add_argument("--policy", default="rotate", choices=["rotate", "lowest", "random"])
    parser.add_argument("--orders", default="aligned,uniform,skewed,stride,primed,primed_spread")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--long", type=int, default=0, help="also a window of this many cycles after 1,000")
    args = parser.parse_args()
    for order in args.orders.split(","):
        figures = [run(order, seed, args.mode, args.policy, width=args.width, bypass=args.bypass)[0] for seed in range(args.seeds)]
        text = f"{order:14s} bench window: min {min(figures)} max {max(figures)}"
        if args.long:
            figures = [run(order, seed, args.mode, args.policy, 1000, args.long, width=args.width, bypass=args.bypass)[0] for seed in range(2)]
            text += f"; {args.long} cycles after 1,000: {min(figures)} to {max(figures)}"
        print(text)


if __name__ == "__main__":
    main()
