"""Brooklime-VFE throughput estimate"""

import argparse
import sys
from collections import deque
from dataclasses import dataclass
from multiprocessing import Pool

import vfe_model
import workload

BANKS = 4

# Keep the first H3 constants, so that the blocking baseline stays reproducible
PLANNED_H3 = (
    0x2c9, 0x1b7, 0x365, 0x0de, 0x3a3,
    0x001, 0x002, 0x004, 0x008, 0x010,
    0x0f1, 0x1e2, 0x3c5, 0x38a, 0x315,
    0x020, 0x040, 0x080, 0x100, 0x200,
    0x22b, 0x156, 0x2ac, 0x159, 0x2b3,
)


@dataclass
class Settings:
    lanes: int = 2
    lookup: str = "revised"
    h3: tuple = vfe_model.H3

    # Hold a blocking lane for the bound of three extra cycles on every bank read
    read_extra: int = 3

    # Compare a row two cycles after its read, so a miss is back three cycles later
    read_compare: int = 2
    output_buffer: int = 4

    lane_fifo: int = 8
    table_entries: int = 16
    table_adds: int = 2
    inserts: int = 2
    quantizer_stages: int = 3
    first_group_gap: int = 4
    input_points: int = 16
    sort_latency: int = 6
    window_queue: int = 2
    file_entries: int = 16
    writeback_entries: int = 4
    fill_latency: int = 3
    victim_candidates: int = 4
    encoder_latency: int = 12
    response_latency: int = 5


@dataclass
class Lookup:
    key: int
    home: int
    probe: int = 0
    ready: int = 0
    reading: bool = False
    cause: str = None


def h3_slot(constants, key):
    slot = 0
    for bit in range(25):
        if (key >> bit) & 1:
            slot ^= constants[bit]
    return slot


@dataclass
class Result:
    lanes: int
    points: int
    cycles: int
    points_per_cycle: float
    fills: int
    writebacks: int
    encoder_reads: int
    accesses_per_point: float
    bank_reads: int
    drops: dict
    lost: dict
    file_stalls: dict


class Estimate:
    """Cycle-approximate model of the pipeline on one beat sequence."""

    def __init__(self, settings, config, sectors):
        self.settings = settings
        lanes = settings.lanes

        # Prepare points as (sector, key, slot), key None outside the grid
        self.points = []
        self.sector_inside = []
        slots = {}
        for sector, points in enumerate(sectors):
            padded = list(points) + [workload.PAD_POINT] * ((-len(points)) % 4)
            inside = 0
            for point in padded:
                quantized = vfe_model.quantize(config, point)
                if quantized is None:
                    self.points.append((sector, None, 0))
                    continue
                key = quantized.key
                if key not in slots:
                    slots[key] = h3_slot(settings.h3, key)
                self.points.append((sector, key, slots[key]))
                inside += 1
            self.sector_inside.append(inside)
        self.sectors = len(sectors)

        # Input and quantizer
        self.next_point = 0
        self.input_buffer = deque()
        self.quantizer = deque()
        self.last_group_cycle = {}
        self.first_beat = None
        self.last_beat = None

        # Hash lanes
        self.lane_fifo = [deque() for _ in range(lanes)]
        self.lane_lookup = [None] * lanes
        self.compare_hold = [None] * lanes
        self.read_pipeline = [deque() for _ in range(lanes)]
        self.returns = [deque() for _ in range(lanes)]
        self.output = [deque() for _ in range(lanes)]
        self.hash_sector = -1
        self.hash_resolved = [0] * self.sectors
        self.hash_started_cycle = -1
        self.end_sent = set()
        self.table_adds_now = 0
        self.slot_key = [None] * vfe_model.SLOTS
        self.slot_id = [0] * vfe_model.SLOTS
        self.voxels = 0
        self.table = deque()
        self.table_keys = {}
        self.table_slots = {}
        self.bank_write = {}
        self.voxels_per_sector = [0] * self.sectors

        # Sort and segment
        self.window = []
        self.window_sector = None
        self.windows = deque()

        # Accumulator file
        self.entries = {}
        self.last_use = {}
        self.dirty = set()
        self.fill_pending = set()
        self.fill_requests = {}
        self.fill_returns = deque()
        self.writeback = []
        self.written = set()
        self.flushing = set()
        self.flushed = []

        # Encoder and backbone
        self.encoder_free = 0
        self.encoded = {}
        self.released = {}
        self.offered_cycle = None
        self.offer_sector = 0
        self.set_free_cycle = [0, 0]

        # Counters
        self.fills = 0
        self.writebacks = 0
        self.encoder_reads = 0
        self.bank_reads = 0
        self.lost = {}
        self.file_stalls = {}
        self.drops = {"probe": 0, "full": 0}

    def lose(self, cause, count=1):
        self.lost[cause] = self.lost.get(cause, 0) + count

    def file_stall(self, cause):
        self.file_stalls[cause] = self.file_stalls.get(cause, 0) + 1

    # Input buffer, point_in and quantizer

    def step_input(self, cycle):
        settings = self.settings
        room = len(self.input_buffer) + 4 <= settings.input_points
        if self.next_point < len(self.points) and room:
            for _ in range(4):
                self.input_buffer.append(self.points[self.next_point])
                self.next_point += 1
            if self.first_beat is None:
                self.first_beat = cycle
            self.last_beat = cycle

        # Send a group unless a lane FIFO could overflow
        in_flight = len(self.quantizer)
        if max(len(fifo) for fifo in self.lane_fifo) + in_flight >= settings.lane_fifo:
            return
        if not self.input_buffer:
            return
        sector = self.input_buffer[0][0]
        previous = self.last_group_cycle.get(sector - 1)
        if sector not in self.last_group_cycle and previous is not None \
                and cycle < previous + settings.first_group_gap:
            return
        count = 0
        while count < min(settings.lanes, len(self.input_buffer)) \
                and self.input_buffer[count][0] == sector:
            count += 1
        if count < settings.lanes and count == len(self.input_buffer) \
                and self.next_point < len(self.points) and self.points[self.next_point][0] == sector:
            return
        group = [self.input_buffer.popleft() for _ in range(count)]
        self.last_group_cycle[sector] = cycle
        self.quantizer.append((cycle + settings.quantizer_stages, group))

    def step_quantizer(self, cycle):
        while self.quantizer and self.quantizer[0][0] <= cycle:
            _, group = self.quantizer.popleft()
            for lane, point in enumerate(group):
                if point[1] is not None:
                    self.lane_fifo[lane].append(point)

    # Hash insert

    def table_add(self, key, slot, voxel_id):
        if len(self.table) == self.settings.table_entries:
            old_key, old_slot, _ = self.table.popleft()
            count = self.table_keys[old_key][1] - 1
            if count:
                self.table_keys[old_key] = (self.table_keys[old_key][0], count)
            else:
                del self.table_keys[old_key]
            count = self.table_slots[old_slot] - 1
            if count:
                self.table_slots[old_slot] = count
            else:
                del self.table_slots[old_slot]
        self.table.append((key, slot, voxel_id))
        self.table_adds_now += 1
        entry = self.table_keys.get(key)
        self.table_keys[key] = (voxel_id, entry[1] + 1 if entry else 1)
        self.table_slots[slot] = self.table_slots.get(slot, 0) + 1

    def start_sector(self, cycle, sector):
        self.hash_sector = sector
        self.hash_started_cycle = cycle
        self.slot_key = [None] * vfe_model.SLOTS
        self.voxels = 0
        self.table.clear()
        self.table_keys.clear()
        self.table_slots.clear()
        self.written = {tag for tag in self.written if tag[0] != sector % 2}
        self.set_free_cycle[sector % 2] = None

    def lanes_idle(self):
        return not any(self.lane_lookup) and not any(self.compare_hold) \
            and not any(self.read_pipeline) and not any(self.returns) and not any(self.output)

    def step_sector(self, cycle, resolved):
        """Close or start a sector, and return True while the lanes may work on it."""
        sector = self.hash_sector
        if sector >= 0 and sector not in self.end_sent:
            if self.hash_resolved[sector] == self.sector_inside[sector] and self.lanes_idle():
                self.end_sent.add(sector)
                self.voxels_per_sector[sector] = self.voxels
                resolved.append(("end", sector))
                return False
        elif sector + 1 < self.sectors:
            free = self.set_free_cycle[(sector + 1) % 2]
            if free is not None and free <= cycle:
                self.start_sector(cycle, sector + 1)
            else:
                self.lose("sector waits for its set", self.settings.lanes)
            return False
        return cycle > self.hash_started_cycle

    def insert(self, cycle, key, slot, now):
        voxel_id = self.voxels
        self.voxels += 1
        self.slot_key[slot] = key
        self.slot_id[slot] = voxel_id
        now["inserts"].append((key, slot, voxel_id))
        now["insert_banks"].add(slot % BANKS)
        self.bank_write.setdefault(cycle + 1, set()).add(slot % BANKS)
        return voxel_id

    # Blocking lookup, as first planned

    def step_hash_blocking(self, cycle, resolved, sort_open):
        settings = self.settings
        if not sort_open:
            self.lose("sort windows full", settings.lanes)
            return
        if not self.step_sector(cycle, resolved):
            return
        sector = self.hash_sector

        self.table_adds_now = 0
        now = {"inserts": [], "insert_banks": set(), "read_banks": set(), "lower": {}}
        for lane in range(settings.lanes):
            fifo = self.lane_fifo[lane]
            waiting = bool(fifo) and fifo[0][0] == sector
            held = self.lane_lookup[lane]
            if held is None and waiting:
                _, key, home = fifo.popleft()
                self.lane_lookup[lane] = Lookup(key, home, ready=cycle)
            elif held is None:
                self.lose("lane input empty")
                continue
            lookup = self.lane_lookup[lane]
            kind, voxel_id = self.advance(cycle, lookup, now)
            if kind != "busy":
                self.lane_lookup[lane] = None
                self.hash_resolved[sector] += 1
                if kind == "hit":
                    resolved.append(("point", sector, voxel_id))
            if held is not None and waiting:
                self.lose(held.cause)

    def advance(self, cycle, lookup, now):
        """Run one cycle of a lookup and return (hit, id), (dropped, None) or (busy, None)."""
        settings = self.settings
        key = lookup.key
        lower = now["lower"]
        if lookup.ready > cycle:
            lower.setdefault(key, None)
            return ("busy", None)
        slot = (lookup.home + lookup.probe) % vfe_model.SLOTS
        bank = slot % BANKS

        # Compare the row that the read returned
        if lookup.reading:
            lookup.reading = False
            if self.slot_key[slot] == key:
                voxel_id = self.slot_id[slot]
                if self.table_adds_now < settings.table_adds:
                    self.table_add(key, slot, voxel_id)
                lower[key] = voxel_id
                return ("hit", voxel_id)
            return self.next_probe(cycle, lookup, lower, lookup.cause)

        # Compare the key with the table and with lower lanes
        entry = self.table_keys.get(key)
        if entry is not None:
            lower[key] = entry[0]
            return ("hit", entry[0])
        if key in lower:
            if lower[key] is None:
                lookup.cause = "waits for a lower lane"
                return ("busy", None)
            return ("hit", lower[key])
        lower[key] = None
        if slot in self.table_slots or any(item[1] == slot for item in now["inserts"]):
            return self.next_probe(cycle, lookup, lower, "slot of a recent key")

        # Insert into an empty slot
        if self.slot_key[slot] is None:
            if self.voxels == vfe_model.MAX_VOXELS:
                self.drops["full"] += 1
                return ("dropped", None)
            if len(now["inserts"]) == settings.inserts or bank in now["insert_banks"]:
                lookup.cause = "insert limit"
                return ("busy", None)
            voxel_id = self.insert(cycle, key, slot, now)
            self.table_add(key, slot, voxel_id)
            lower[key] = voxel_id
            return ("hit", voxel_id)

        # Read the bank
        if bank in now["read_banks"] or bank in self.bank_write.get(cycle, ()):
            lookup.cause = "bank conflict"
            return ("busy", None)
        now["read_banks"].add(bank)
        self.bank_reads += 1
        lookup.ready = cycle + settings.read_extra
        lookup.reading = True
        lookup.cause = "bank read, first probe" if lookup.probe == 0 else "bank read, later probe"
        return ("busy", None)

    def next_probe(self, cycle, lookup, lower, cause):
        lower[lookup.key] = None
        if lookup.probe + 1 == vfe_model.MAX_PROBES:
            self.drops["probe"] += 1
            return ("dropped", None)
        lookup.probe += 1
        lookup.ready = cycle + 1
        lookup.cause = cause
        return ("busy", None)

    # Revised lookup: compare stage, read pipeline and output buffer per lane

    def step_hash_revised(self, cycle, resolved, sort_open):
        settings = self.settings
        sector = self.hash_sector

        # Give one point from each output buffer
        occupied = [len(self.output[lane]) + len(self.read_pipeline[lane])
                    for lane in range(settings.lanes)]
        if sort_open:
            for lane in range(settings.lanes):
                if self.output[lane]:
                    resolved.append(("point", sector, self.output[lane].popleft()))
                    self.hash_resolved[sector] += 1

        if not self.step_sector(cycle, resolved):
            return
        sector = self.hash_sector

        # Run the compare stages, lower lanes first
        self.table_adds_now = 0
        now = {"inserts": [], "insert_banks": set(), "read_banks": set()}
        for lane in range(settings.lanes):
            fifo = self.lane_fifo[lane]
            returned = self.returns[lane]
            waiting = bool(fifo) and fifo[0][0] == sector
            if self.compare_hold[lane] is not None:
                lookup = self.compare_hold[lane]
            elif returned and returned[0].ready <= cycle:
                lookup = returned[0]
            elif waiting:
                lookup = None
            else:
                self.lose("lane input empty")
                continue

            # Take a point only if the buffer has room for it and for every read in flight
            if occupied[lane] + 1 > settings.output_buffer:
                self.lose("output buffer full")
                continue
            if lookup is None:
                _, key, home = fifo.popleft()
                lookup = Lookup(key, home)
            else:
                if waiting:
                    self.lose(lookup.cause)
                if self.compare_hold[lane] is lookup:
                    self.compare_hold[lane] = None
                else:
                    returned.popleft()
            self.compare(cycle, lane, lookup, now)

        # Compare the rows read two cycles ago
        hits = []
        for lane in range(settings.lanes):
            pipeline = self.read_pipeline[lane]
            if not pipeline or pipeline[0].ready > cycle:
                continue
            lookup = pipeline.popleft()
            slot = (lookup.home + lookup.probe) % vfe_model.SLOTS
            if self.slot_key[slot] == lookup.key:
                self.output[lane].append(self.slot_id[slot])
                hits.append((lookup.key, slot, self.slot_id[slot]))
            elif self.step_probe(lookup, "bank read missed"):
                lookup.ready = cycle + 1
                self.returns[lane].append(lookup)

        # Add inserts to the table, then read hits while fewer than two were added
        for key, slot, voxel_id in now["inserts"]:
            self.table_add(key, slot, voxel_id)
        for key, slot, voxel_id in hits:
            if self.table_adds_now < settings.table_adds:
                self.table_add(key, slot, voxel_id)

    def compare(self, cycle, lane, lookup, now):
        settings = self.settings
        key = lookup.key
        slot = (lookup.home + lookup.probe) % vfe_model.SLOTS
        bank = slot % BANKS

        # Match the key with the table and with inserts of lower lanes
        entry = self.table_keys.get(key)
        if entry is None:
            entry = next(((voxel_id, 1) for item_key, _, voxel_id in now["inserts"]
                          if item_key == key), None)
        if entry is not None:
            self.output[lane].append(entry[0])
            return

        # Step past a slot that the table or a lower lane holds for another key
        if slot in self.table_slots or any(item[1] == slot for item in now["inserts"]):
            if self.step_probe(lookup, "slot of a recent key"):
                self.compare_hold[lane] = lookup
            return

        # Insert into an empty slot
        if self.slot_key[slot] is None:
            if self.voxels == vfe_model.MAX_VOXELS:
                self.drops["full"] += 1
                self.hash_resolved[self.hash_sector] += 1
                return
            if len(now["inserts"]) == settings.inserts or bank in now["insert_banks"]:
                lookup.cause = "insert limit"
                self.compare_hold[lane] = lookup
                return
            self.output[lane].append(self.insert(cycle, key, slot, now))
            return

        # Read the bank unless a write or a lower lane holds it
        if bank in now["read_banks"] or bank in self.bank_write.get(cycle, ()):
            lookup.cause = "bank conflict"
            self.compare_hold[lane] = lookup
            return
        now["read_banks"].add(bank)
        self.bank_reads += 1
        lookup.ready = cycle + settings.read_compare
        self.read_pipeline[lane].append(lookup)

    def step_probe(self, lookup, cause):
        """Move a lookup to its next slot, or drop it at the probe limit."""
        if lookup.probe + 1 == vfe_model.MAX_PROBES:
            self.drops["probe"] += 1
            self.hash_resolved[self.hash_sector] += 1
            return False
        lookup.probe += 1
        lookup.cause = cause
        return True

    # Sort and segment

    def step_sort(self, cycle, resolved):
        size = 8 * self.settings.lanes
        for item in resolved:
            if item[0] == "point":
                self.window.append(item[2])
                self.window_sector = item[1]
                if len(self.window) == size:
                    self.close_window(cycle)
            elif item[0] == "end":
                if self.window:
                    self.close_window(cycle)
                self.windows.append([cycle + self.settings.sort_latency, "end", item[1]])

    def close_window(self, cycle):
        updates = sorted(set(self.window))
        self.windows.append([cycle + self.settings.sort_latency, "window", self.window_sector,
                             updates])
        self.window = []

    # Accumulator file

    def victim(self, cycle, parity, busy):
        settings = self.settings
        if len(self.entries) < settings.file_entries:
            return None, True
        eligible = [tag for tag in self.entries if tag not in self.fill_pending and tag not in busy]
        if not eligible:
            return None, False
        eligible.sort(key=lambda tag: self.last_use[tag])
        candidates = eligible[:settings.victim_candidates]
        candidates.sort(key=lambda tag: (tag[1] % 2 == parity, tag in self.dirty,
                                         self.last_use[tag]))
        return candidates[0], True

    def evict(self, tag):
        del self.entries[tag]
        del self.last_use[tag]
        if tag in self.dirty:
            self.dirty.discard(tag)
            self.writeback.append(tag)
            return True
        return False

    def step_file(self, cycle):
        settings = self.settings
        updated = set()
        evict_used = False

        # Serve the head of the update queue
        if self.windows and self.windows[0][0] <= cycle:
            head = self.windows[0]
            if head[1] == "end":
                self.flushing.add(head[2])
                self.windows.popleft()
            else:
                set_index = head[2] % 2
                issued = 0
                updates = head[3]
                while updates and issued < 2 * settings.lanes:
                    tag = (set_index, updates[0])
                    if tag not in self.entries:
                        victim, possible = self.victim(cycle, tag[1] % 2, updated)
                        if not possible:
                            self.file_stall("no victim")
                            break
                        if victim is not None:
                            needs_port = victim in self.dirty
                            if needs_port and (evict_used
                                               or len(self.writeback) >= settings.writeback_entries):
                                self.file_stall("evict port or write-back buffer")
                                break
                            evict_used |= self.evict(victim)
                        self.entries[tag] = True
                        if tag in self.writeback:
                            self.fill_pending.add(tag)
                            self.fill_returns.append((cycle + 1, tag))
                        elif tag in self.written:
                            self.fill_pending.add(tag)
                            self.fill_requests.setdefault((tag[0], tag[1] % 2), deque()).append(tag)
                    self.dirty.add(tag)
                    self.last_use[tag] = cycle
                    updated.add(tag)
                    updates.pop(0)
                    issued += 1
                if not updates:
                    self.windows.popleft()

        # Merge one fill
        for position, (ready, tag) in enumerate(self.fill_returns):
            if ready <= cycle and tag not in updated:
                del self.fill_returns[position]
                self.fill_pending.discard(tag)
                break

        # Give each record SRAM one access
        full = len(self.writeback) >= settings.writeback_entries
        for memory in ((0, 0), (0, 1), (1, 0), (1, 1)):
            pending = [tag for tag in self.writeback if (tag[0], tag[1] % 2) == memory]
            requests = self.fill_requests.get(memory)
            if pending and (full or not requests):
                tag = pending[0]
                self.writeback.remove(tag)
                self.written.add(tag)
                self.writebacks += 1
            elif requests:
                tag = requests.popleft()
                self.fill_returns.append((cycle + settings.fill_latency, tag))
                self.fills += 1

        # Flush closing sets
        for sector in sorted(self.flushing):
            set_index = sector % 2
            for tag in [tag for tag in self.entries
                        if tag[0] == set_index and tag not in self.fill_pending]:
                if tag not in self.dirty:
                    self.evict(tag)
                elif not evict_used and len(self.writeback) < settings.writeback_entries:
                    evict_used = self.evict(tag)
            if not any(tag[0] == set_index for tag in self.entries) \
                    and not any(tag[0] == set_index for tag in self.writeback) \
                    and not any(tag[0] == set_index for tag in self.fill_pending):
                self.flushing.discard(sector)
                self.flushed.append(sector)

    # Encoder, sector control and backbone

    def step_sectors(self, cycle):
        settings = self.settings
        if self.flushed and self.encoder_free <= cycle:
            sector = self.flushed.pop(0)
            voxels = self.voxels_per_sector[sector]
            per_voxel = -(-8 // settings.lanes)
            self.encoder_free = cycle + voxels * per_voxel + settings.encoder_latency
            self.encoded[sector] = self.encoder_free
            self.encoder_reads += voxels

        sector = self.offer_sector
        if sector < self.sectors and self.offered_cycle is None:
            ready = self.encoded.get(sector)
            previous = self.released.get(sector - 1, 0 if sector == 0 else None)
            if ready is not None and ready <= cycle and previous is not None and previous + 2 <= cycle:
                self.offered_cycle = cycle
        if self.offered_cycle is not None:
            voxels = self.voxels_per_sector[sector]
            if cycle >= self.offered_cycle + voxels + settings.response_latency + 2:
                self.released[sector] = cycle
                self.set_free_cycle[sector % 2] = cycle + 1
                self.offered_cycle = None
                self.offer_sector += 1

    def run(self):
        cycle = 0
        while self.offer_sector < self.sectors:
            resolved = []
            self.step_sectors(cycle)
            self.step_file(cycle)
            sort_open = len(self.windows) <= self.settings.window_queue
            if self.settings.lookup == "blocking":
                self.step_hash_blocking(cycle, resolved, sort_open)
            else:
                self.step_hash_revised(cycle, resolved, sort_open)
            self.step_sort(cycle, resolved)
            self.step_quantizer(cycle)
            self.step_input(cycle)
            self.bank_write.pop(cycle, None)
            cycle += 1
            if cycle > 50 * len(self.points) + 10000:
                raise RuntimeError("estimate made no progress")
        points = len(self.points)
        cycles = self.last_beat - self.first_beat + 1
        accesses = self.fills + self.writebacks + self.encoder_reads
        return Result(self.settings.lanes, points, cycles, points / cycles, self.fills,
                      self.writebacks, self.encoder_reads, accesses / points, self.bank_reads,
                      dict(self.drops), dict(self.lost), dict(self.file_stalls))


def estimate(settings, config, sectors):
    return Estimate(settings, config, sectors).run()


# Cases of the run record

LOOKUPS = {
    "as planned": dict(lookup="blocking", h3=PLANNED_H3),
    "blocking, new H3": dict(lookup="blocking", h3=vfe_model.H3),
    "as revised": dict(lookup="revised", h3=vfe_model.H3),
}
RATES = (1, 2, 3, 4, 6, 8)
SPREADS = {"200-500": (200, 500), "200": (200, 200), "500": (500, 500), "511": (511, 511)}


@dataclass
class Case:
    lookup: str
    lanes: int
    rate: int
    spread: str
    seed: int
    sectors: int


def run_case(case):
    """Generate one workload and estimate it."""
    scene = workload.generate(case.seed, case.sectors, case.rate, SPREADS[case.spread])
    figures = workload.statistics(scene)
    settings = Settings(lanes=case.lanes, **LOOKUPS[case.lookup])
    return case, figures, estimate(settings, scene.config, scene.sectors)


def cases(seed, sectors):
    table = []
    for lookup in ("as planned", "as revised"):
        for lanes in (1, 2, 3):
            for rate in RATES:
                table.append(Case(lookup, lanes, rate, "200-500", seed, sectors))
        for spread in ("200", "500", "511"):
            for rate in RATES:
                table.append(Case(lookup, 2, rate, spread, seed, sectors))
    for spread in ("200-500", "511"):
        table.append(Case("blocking, new H3", 2, 4, spread, seed, sectors))
    return table


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Estimate the rate of the hash lookups on the sustained workload.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sectors", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    arguments = parser.parse_args(argv)

    table = cases(arguments.seed, arguments.sectors)
    print("estimate: seed %d, %d runs on %d processes" % (arguments.seed, len(table), arguments.jobs))
    rows = []
    with Pool(arguments.jobs) as pool:
        for case, figures, result in pool.imap(run_case, table):
            print("estimate: %-16s L = %d  %-7s voxels  ppvs %.2f  %.3f points/cycle" % (
                case.lookup, case.lanes, case.spread, figures.points_per_voxel_per_sweep,
                result.points_per_cycle))
            rows.append((case, figures, result))

    # Print every run
    print()
    print("%-16s %2s %-7s %5s %7s %7s %8s %7s %7s %7s  %s" % (
        "lookup", "L", "range", "ppvs", "voxels", "points", "dropped", "pts/cyc", "acc/pt",
        "reads", "largest lane losses (lane-cycles per point)"))
    for case, figures, result in rows:
        loss = sorted(result.lost.items(), key=lambda item: -item[1])
        largest = ", ".join("%s %.2f" % (cause, count / result.points) for cause, count in loss[:2])
        dropped = (result.drops["probe"] + result.drops["full"]) / result.points
        print("%-16s %2d %-7s %5.2f %7.0f %7.0f %7.1f%% %7.3f %7.3f %7.3f  %s" % (
            case.lookup, case.lanes, case.spread, figures.points_per_voxel_per_sweep,
            sum(figures.voxels) / figures.sectors, figures.points / figures.sectors,
            100 * dropped, result.points_per_cycle, result.accesses_per_point,
            result.bank_reads / result.points, largest))

    # Print points per cycle against points per voxel per sweep
    print()
    print("points per cycle at %s points per voxel per sweep" % ", ".join(str(rate) for rate in RATES))
    columns = {}
    for case, _, result in rows:
        columns.setdefault((case.lookup, case.lanes, case.spread), {})[case.rate] = result
    for (lookup, lanes, spread), results in columns.items():
        figures = "  ".join("%5.3f" % results[rate].points_per_cycle if rate in results else "    -"
                            for rate in RATES)
        print("  %-16s L = %d  %-7s  %s" % (lookup, lanes, spread, figures))

    # Print the losses at the stated workload
    for case, figures, result in rows:
        if case.lanes != 2 or case.rate != 4 or case.spread != "200-500":
            continue
        print()
        print("%s, L = 2 at %.2f points per voxel per sweep:"
              % (case.lookup, figures.points_per_voxel_per_sweep))
        print("  lane-cycles lost per point:")
        for cause, count in sorted(result.lost.items(), key=lambda item: -item[1]):
            print("    %-28s %.3f" % (cause, count / result.points))
        print("  bank reads per point %.3f" % (result.bank_reads / result.points))
        print("  points dropped at the probe limit %d, with 511 voxels %d"
              % (result.drops["probe"], result.drops["full"]))
        print("  record SRAM accesses: %d fills, %d write-backs, %d encoder reads"
              % (result.fills, result.writebacks, result.encoder_reads))
        for cause, count in sorted(result.file_stalls.items()):
            print("  file update stalls (%s) %d cycles" % (cause, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
