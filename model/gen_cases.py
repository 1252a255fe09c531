#!/usr/bin/env python3
"""Writes one case file per testbench run into tests/cases/."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_casefile as casefile
import cfr_model as model
import cfr_timeline as timeline
from cfr_stimulus import PLACED_SPIKES, RANDOM_SPIKES, ZERO, block_params, xorshift32

GENERATOR = "model/gen_cases.py"
SPACING = 264
MINIMUM_RESET = 40000


def start(name):
    """Both resets from time 0 at their minimum length, ring traffic from ring edge 20."""
    scenario = timeline.Scenario(name)
    scenario.reset("core", 0, MINIMUM_RESET)
    scenario.reset("ring", 0, MINIMUM_RESET)
    scenario.ring_cursor = 20
    scenario.clear()
    return scenario


def pulse_kernel(width=2.2, scale=1024):
    taps = []
    for tap in range(model.TAPS):
        offset = tap - 16
        x = offset / width
        sinc = 1.0 if offset == 0 else math.sin(math.pi * x) / (math.pi * x)
        window = 0.5 + 0.5 * math.cos(math.pi * offset / 17)
        taps.append(int(round(scale * sinc * window)))
    return taps


def write_kernel(scenario, taps, previous=None):
    for tap, value in enumerate(taps):
        if previous is None or previous[tap] != value:
            scenario.write(model.KERNEL + tap, value & 0xFFF)


def first_edge_after_ring(scenario, margin=40):
    return scenario.core_edge_after(scenario.ring_time_now()) + margin


def commit_after(scenario, edge, delay=20):
    """COMMIT placed so that it lands after the in_start at edge."""
    scenario.ring_at_edge(edge + delay)
    return scenario.commit()


def traffic(scenario, edge, count, params, seed, spacing=SPACING, label="block"):
    records = []
    for number in range(count):
        block_params_now = params(number) if callable(params) else params
        records.append(scenario.block(edge + number * spacing, seed + 7919 * number, block_params_now,
                                      label="%s %d" % (label, number)))
    return records


# runs

def workload():
    scenario = start("workload")
    write_kernel(scenario, pulse_kernel())
    scenario.write(model.THRESHOLD + 0, 1300)
    scenario.write(model.THRESHOLD + 1, 1200)
    scenario.write(model.GAIN_INIT, 0x3C00)
    scenario.commit()
    scenario.check(model.STATUS)
    first = first_edge_after_ring(scenario)
    params = block_params(RANDOM_SPIKES, noise_shift=1, rate=6, magnitude=2047)
    records = traffic(scenario, first, 24, params, 0x1234)
    scenario.ring_at_edge(records[-1].edge + 600)
    for address in (model.STATUS, model.GAIN, model.BLOCK_COUNT, model.LOG_POINTER,
                    model.LOG + 0, model.LOG + 1, model.LOG + 46, model.LOG + 47):
        scenario.check(address)
    scenario.figure = (2, 23)
    return scenario


def gain_loop():
    scenario = start("gain_loop")
    scenario.full_blocks = 4
    scenario.write(model.GAIN_INIT, 0x5000)
    scenario.commit()
    first = first_edge_after_ring(scenario)
    small = block_params(PLACED_SPIKES, noise_shift=11, rate=255, magnitude=18, step=5, offset=3,
                         lane_step=7, lane_shifts=(0, 1, 2, 1))
    quiet = block_params(ZERO)
    # the loudest lane changes from phase to phase, so that each lane's sum leads for a while
    phases = [(3, 6), (2, 8), (1, 10), (0, 60)]
    loud = []
    for lane, length in phases:
        shifts = [3] * model.LANES
        shifts[lane] = 0
        loud += [block_params(RANDOM_SPIKES, noise_shift=5, rate=5, magnitude=2048, lane_shifts=shifts)] * length
    full_scale_from = 262
    total = 306

    def params(number):
        if number < 10:
            return small
        if number < full_scale_from:
            return quiet
        return loud[number - full_scale_from]

    records = traffic(scenario, first, total, params, 0x5EED)
    edges = [record.edge for record in records]

    # reads while the window fills
    for number, addresses in ((24, (model.LOG + 0, model.LOG + 1, model.LOG + 18, model.LOG + 19)),
                              (200, (model.STATUS, model.GAIN)),
                              (250, (model.BLOCK_COUNT,)),
                              (257, (model.STATUS,)),
                              (259, (model.GAIN,))):
        scenario.ring_at_edge(edges[number] + 30)
        for address in addresses:
            scenario.check(address)

    # new loop constants, each set tagged to a block four after the last
    changes = [
        (274, [(model.TARGET_PEAK, 100)]),
        (278, [(model.ATTACK_SHIFT, 0)]),
        (282, [(model.GAIN_MIN, 0), (model.TARGET_PEAK, 0)]),
        (286, [(model.GAIN_MIN, 0x6000), (model.GAIN_MAX, 0x2000), (model.TARGET_PEAK, 1536)]),
        (290, [(model.GAIN_MIN, 0x1000), (model.GAIN_MAX, 0x8000), (model.FLOOR, 0x7FFFF)]),
        (294, [(model.TARGET_PEAK, 100), (model.ATTACK_SHIFT, 3)]),
        (298, [(model.FLOOR, 256), (model.RELEASE_SHIFT, 2), (model.TARGET_PEAK, 1536)]),
        (302, [(model.GAIN_MAX, 0x5000)]),
    ]
    for target, registers in changes:
        scenario.ring_at_edge(edges[target - 4] + 360)
        for address, value in registers:
            scenario.write(address, value)
        commit_after(scenario, edges[target - 1], delay=20)
        scenario.ring_at_edge(edges[target] + 40)
        scenario.check(model.GAIN)

    scenario.ring_at_edge(edges[-1] + 620)
    for address in (model.STATUS, model.GAIN, model.BLOCK_COUNT, model.LOG_POINTER):
        scenario.check(address)
    for number in (255, 262, 270, 276, 280, 284, 288, 292, 296, 300, 305):
        entry = number % model.HISTORY
        scenario.check(model.LOG + 2 * entry)
        scenario.check(model.LOG + 2 * entry + 1)
    return scenario


def gain_exact():
    scenario = start("gain_exact")
    scenario.full_blocks = 2

    # With both shifts at 0, open clamps and no floor, a gain of 1.0 or more moves by at least
    # one LSB for every unit of the worst-lane sum, so each gain in the log shows that sum exactly.
    for address, value in ((model.TARGET_PEAK, 60), (model.ATTACK_SHIFT, 0), (model.RELEASE_SHIFT, 0),
                           (model.GAIN_MIN, 0), (model.GAIN_MAX, 0xFFFF), (model.FLOOR, 0)):
        scenario.write(address, value)
    scenario.commit()
    first = first_edge_after_ring(scenario)

    # Every window holds -M and M - 1 in the two halves of one word, in either order. M is drawn
    # per block and halved in every lane but the loudest, which changes in phases of growing length.
    loudest = [None] * (model.HISTORY - 1)
    for lane, length in ((3, 6), (2, 8), (1, 10), (0, 16)):
        loudest += [lane] * length
    state = 0x9E3779B9
    sets = []
    for lane in loudest:
        state = xorshift32(state)
        shifts = [1] * model.LANES
        if lane is not None:
            shifts[lane] = 0
        sets.append(block_params(PLACED_SPIKES, noise_shift=11, rate=255, magnitude=64 + (state >> 8) % 40,
                                 offset=1 + 4 * (state & 1), lane_step=8, lane_shifts=shifts, pair=True))

    # One quiet block pauses for a cycle in mid-block. The bench drives random junk on in_data
    # in that cycle, louder than this block in every lane, so a peak estimate that takes a word
    # without in_valid changes the window sums of the 256 gains that follow. One cycle is all
    # the spacing leaves, since the block two after it must still find its bank free.
    paused = 128
    records = []
    for number, params in enumerate(sets):
        pauses = {97: 1} if number == paused else None
        records.append(scenario.block(first + number * SPACING, 0x600D + 7919 * number, params,
                                      pauses=pauses, label="block %d" % number))

    scenario.ring_at_edge(records[-1].edge + 620)
    for address in (model.STATUS, model.GAIN, model.BLOCK_COUNT, model.LOG_POINTER):
        scenario.check(address)
    for number in range(model.HISTORY - 1, len(sets)):
        scenario.check(model.LOG + 2 * (number % model.HISTORY))
    return scenario


def commit():
    scenario = start("commit")
    first_kernel = pulse_kernel()
    write_kernel(scenario, first_kernel)
    scenario.write(model.THRESHOLD + 0, 1000)
    scenario.write(model.THRESHOLD + 1, 900)
    scenario.commit()

    # pending with no traffic: a shadow write and a second COMMIT are refused
    scenario.write(model.THRESHOLD + 0, 555)
    scenario.commit()
    scenario.check(model.STATUS)
    scenario.check(model.THRESHOLD + 0)
    scenario.write(model.STATUS, model.STATUS_REFUSED)
    scenario.check(model.STATUS)

    first = first_edge_after_ring(scenario)
    params = block_params(RANDOM_SPIKES, noise_shift=1, rate=8, magnitude=2000)
    edges = [first + SPACING * number for number in range(12)]
    for number, edge in enumerate(edges):
        scenario.block(edge, 0xC0FFEE + 31 * number, params, label="block %d" % number)

    # second set written in traffic, committed to a block in mid-stream
    scenario.ring_at_edge(edges[0] + 400)
    second_kernel = list(first_kernel)
    for tap in range(12, 21):
        second_kernel[tap] = (second_kernel[tap] * 5) // 4
    write_kernel(scenario, second_kernel, first_kernel)
    scenario.write(model.THRESHOLD + 0, 1100)
    scenario.write(model.THRESHOLD + 1, 800)
    scenario.write(model.GAIN_INIT, 0x4800)
    tagged = next(edge for edge in edges if scenario.ring_time(scenario.ring_cursor) < scenario.core_time(edge) - 60)
    tagged_number = edges.index(tagged)
    commit_after(scenario, edges[tagged_number - 1], delay=20)
    scenario.write(model.KERNEL + 0, 0x7FF)
    scenario.commit()
    scenario.ring_at_edge(edges[tagged_number] + 120)
    scenario.check(model.STATUS)
    scenario.ring_at_edge(edges[tagged_number + 1] + 40)
    scenario.check(model.STATUS)
    scenario.check(model.KERNEL + 0)
    scenario.write(model.STATUS, model.STATUS_REFUSED)

    # third set tagged to a discarded block (526 edges after the block before last)
    scenario.ring_at_edge(edges[tagged_number + 1] + 360)
    scenario.write(model.THRESHOLD + 0, 700)
    scenario.write(model.THRESHOLD + 1, 650)
    scenario.write(model.GAIN_INIT, 0x4400)
    scenario.write(model.KERNEL + 16, 900)
    last = max(edges[-1], scenario.core_edge_after(scenario.ring_time_now()) + 300)
    earlier = scenario.block(last + SPACING, 0xBEEF, params, label="two before the discard")
    before = scenario.block(earlier.edge + SPACING, 0xBEAD, params, label="before the discard")
    discarded = scenario.block(before.edge + 262, 0xDEAD, params, label="discarded")
    after = scenario.block(discarded.edge + SPACING, 0xFEED, params, label="after discard")
    scenario.block(after.edge + SPACING, 0xFACE, params, label="final")
    scenario.ring_at_edge(before.edge + 20)
    scenario.commit()
    scenario.ring_at_edge(discarded.edge + 100)
    scenario.check(model.STATUS)
    scenario.ring_at_edge(after.edge + 500)
    scenario.check(model.STATUS)
    scenario.check(model.GAIN)
    scenario.check(model.THRESHOLD + 0)
    return scenario


def registers():
    scenario = start("registers")
    readable = sorted(model.SHADOW) + [model.STATUS, model.GAIN, model.BLOCK_COUNT, model.LOG_POINTER,
                                       model.BUILD]
    unmapped = [0x0023, 0x003F, 0x0047, 0x007F, 0x0085, 0x00FF, 0x0300, 0x0800, 0x8000, 0xFFFF]
    for address in readable + unmapped:
        scenario.check(address)

    for address in sorted(model.SHADOW):
        scenario.write(address, (0xA5C30000 ^ (address * 0x9E3779B1)) & 0xFFFFFFFF)
    for address in (model.GAIN, model.BLOCK_COUNT, model.LOG_POINTER, model.BUILD, model.LOG, model.LOG + 1):
        scenario.write(address, 0xFFFFFFFF)
    for address in unmapped:
        scenario.write(address, 0x5A5A5A5A)
    scenario.write(model.STATUS, 0xFFFFFFFF)
    for address in readable + unmapped:
        scenario.check(address)

    # sensible set for the blocks, then REFUSED and OVERRUN
    write_kernel(scenario, pulse_kernel())
    scenario.write(model.THRESHOLD + 0, 1200)
    scenario.write(model.THRESHOLD + 1, 1000)
    scenario.write(model.GAIN_INIT, 0x4000)
    scenario.commit()
    scenario.write(model.KERNEL + 3, 0x123)
    scenario.check(model.STATUS)
    scenario.check(model.KERNEL + 3)
    first = first_edge_after_ring(scenario)
    params = block_params(RANDOM_SPIKES, noise_shift=1, rate=6, magnitude=2047)
    scenario.block(first, 0x11, params, label="block 0")
    scenario.block(first + SPACING, 0x22, params, label="block 1")
    scenario.block(first + 526, 0x33, params, label="discarded")
    scenario.block(first + 526 + SPACING, 0x44, params, label="block 2")
    scenario.ring_at_edge(first + 526 + SPACING + 700)
    scenario.check(model.STATUS)
    scenario.write(model.STATUS, model.STATUS_COMMIT_PENDING | model.STATUS_WINDOW_FULL)
    scenario.check(model.STATUS)
    scenario.write(model.STATUS, model.STATUS_OVERRUN)
    scenario.check(model.STATUS)
    scenario.write(model.STATUS, model.STATUS_REFUSED)
    for address in (model.STATUS, model.GAIN, model.BLOCK_COUNT, model.LOG_POINTER, model.BUILD):
        scenario.check(address)
    for entry in range(3):
        scenario.check(model.LOG + 2 * entry)
        scenario.check(model.LOG + 2 * entry + 1)

    # addresses that alias the written log entries if decoded short
    for address in (0x0300, 0x0301, 0x0303, 0x0500, 0x0700, 0x4100, 0x8080, 0x0180 + 0x8000):
        scenario.check(address)
    return scenario


def positions():
    scenario = start("positions")
    unit = [0] * model.TAPS
    unit[16] = 1024
    write_kernel(scenario, unit)
    scenario.write(model.THRESHOLD + 0, 600)
    scenario.write(model.THRESHOLD + 1, 500)
    scenario.commit()
    first = first_edge_after_ring(scenario)
    sets = [
        block_params(PLACED_SPIKES, noise_shift=3, rate=255, magnitude=1800, step=1, offset=0, lane_step=9),
        block_params(PLACED_SPIKES, noise_shift=4, rate=255, magnitude=2048, step=31, offset=0, lane_step=1),
        block_params(PLACED_SPIKES, noise_shift=2, rate=200, magnitude=2048, step=1, offset=16, lane_step=3),
    ]
    edges = []
    edge = first
    for number, params in enumerate(sets):
        scenario.block(edge, 0x100 + number, params, label="unit kernel %d" % number)
        edges.append(edge)
        edge += SPACING

    # wide kernel and large gain for saturation at each landing
    wide = [0] * model.TAPS
    wide[0] = -2048
    wide[8] = 1500
    wide[15] = 2047
    wide[16] = 1024
    wide[17] = 2047
    wide[24] = -1500
    wide[31] = 2047
    scenario.ring_at_edge(edges[0] + 360)
    write_kernel(scenario, wide, unit)
    scenario.write(model.THRESHOLD + 0, 0)
    scenario.write(model.THRESHOLD + 1, 100)
    scenario.write(model.GAIN_INIT, 0x8000)
    target = scenario.core_edge_after(scenario.ring_time_now()) + 120
    target = max(target, edge)
    for number, params in enumerate(sets):
        scenario.block(target + number * SPACING, 0x200 + number, params, label="wide kernel %d" % number)
    commit_after(scenario, target - SPACING if target - SPACING >= edge - SPACING else edge, delay=20)
    edge = target + 3 * SPACING

    # largest gain, cancellation only of -8192
    scenario.ring_at_edge(target + 360)
    scenario.write(model.THRESHOLD + 0, 0x1FFF)
    scenario.write(model.THRESHOLD + 1, 0x1FFF)
    scenario.write(model.GAIN_INIT, 0xFFFF)
    third = max(edge, scenario.core_edge_after(scenario.ring_time_now()) + 120)
    for number, params in enumerate(sets[1:]):
        scenario.block(third + number * SPACING, 0x300 + number, params, label="largest gain %d" % number)
    scenario.ring_at_edge(third - SPACING + 20)
    scenario.commit()
    scenario.ring_at_edge(third + 2 * SPACING + 400)
    for entry in range(8):
        scenario.check(model.LOG + 2 * entry)
        scenario.check(model.LOG + 2 * entry + 1)
    return scenario


def inputs():
    scenario = start("inputs")
    write_kernel(scenario, pulse_kernel())
    scenario.write(model.THRESHOLD + 0, 1200)
    scenario.write(model.THRESHOLD + 1, 1100)
    scenario.commit()
    params = block_params(RANDOM_SPIKES, noise_shift=1, rate=6, magnitude=2047)
    base = first_edge_after_ring(scenario)
    seed = [0x7000]

    def block(edge, label, **options):
        seed[0] += 1
        return scenario.block(edge, seed[0], params, label=label, **options)

    block(base, "on time")
    block(base + SPACING, "on time")
    two = block(base + 527, "527 after the block before last")
    three = block(two.edge + SPACING, "527 after the block before last")
    four = block(three.edge + 262, "526 after the block before last")
    five = block(four.edge + SPACING, "after a discard")
    six = block(five.edge + SPACING, "paused", pauses={10: 3, 128: 20, 255: 1})
    seven = block(six.last_edge() + 9, "after a paused block")
    edge = seven.last_edge() + 9
    scenario.pulse(edge, valid=False, start=True, label="in_start alone")
    scenario.pulse(edge + 3, valid=True, start=False, seed=0x99, label="in_valid alone")
    partial = block(edge + 20, "first part", words=100)
    rest = block(partial.last_edge() + 6, "in_start in mid-block")
    edge = rest.last_edge() + 9
    eight = block(edge, "after a mid-block start")
    nine = block(eight.last_edge() + 1, "no idle gap")
    ten = block(nine.last_edge() + 1, "no idle gap")
    eleven = block(ten.last_edge() + 1, "no idle gap")
    twelve = block(eleven.last_edge() + 5, "short gap")
    thirteen = block(twelve.last_edge() + 40, "short gap")
    scenario.ring_at_edge(thirteen.last_edge() + 700)
    for address in (model.STATUS, model.BLOCK_COUNT, model.LOG_POINTER):
        scenario.check(address)
    scenario.write(model.STATUS, model.STATUS_OVERRUN)
    scenario.check(model.STATUS)
    return scenario


def discard_start():
    scenario = start("discard_start")
    write_kernel(scenario, pulse_kernel())
    scenario.write(model.THRESHOLD + 0, 1300)
    scenario.write(model.GAIN_INIT, 0x4C00)
    scenario.commit()
    params = block_params(RANDOM_SPIKES, noise_shift=1, rate=6, magnitude=2047)
    seed = [0xD000]

    def block(edge, label, **options):
        seed[0] += 1
        return scenario.block(edge, seed[0], params, label=label, **options)

    # Three rounds. A and B back to back, then C at A + 512, which is discarded because A's bank
    # is read until A + 528, with in_start again at its word 100. A discarded block still counts
    # its 256 words, so that in_start is ignored and D at A + 812 is a block of its own. The
    # second round's COMMIT lands before C and tags it, the third's lands inside C and tags the
    # ignored in_start, and each tag moves to D.
    changes = [None, (1100, 0x5400), (900, 0x3C00)]
    edge = first_edge_after_ring(scenario)
    for number, change in enumerate(changes):
        label = "round %d" % (number + 1)
        a = block(edge, label + " A")
        b = block(a.edge + 256, label + " B")
        c = block(a.edge + 512, label + " C, discarded", starts=[100])
        d = block(a.edge + 812, label + " D")
        if change is not None:
            scenario.ring_at_edge(b.edge + 100 if number == 1 else c.edge + 10)
            scenario.commit()
        scenario.ring_at_edge(c.edge + 130)
        scenario.check(model.STATUS)
        scenario.ring_at_edge(d.edge + 620)
        for address in (model.STATUS, model.GAIN, model.BLOCK_COUNT, model.LOG_POINTER):
            scenario.check(address)
        entry = 3 * number + 2
        scenario.check(model.LOG + 2 * entry)
        scenario.check(model.LOG + 2 * entry + 1)
        scenario.write(model.STATUS, model.STATUS_OVERRUN)
        scenario.check(model.STATUS)
        if number + 1 < len(changes):
            threshold, gain = changes[number + 1]
            scenario.write(model.THRESHOLD + 0, threshold)
            scenario.write(model.GAIN_INIT, gain)
        edge = max(d.edge + 300, first_edge_after_ring(scenario))
    return scenario


def core_reset():
    scenario = start("core_reset")
    write_kernel(scenario, pulse_kernel())
    scenario.write(model.THRESHOLD + 0, 1250)
    scenario.write(model.THRESHOLD + 1, 1150)
    scenario.write(model.GAIN_INIT, 0x4200)
    scenario.commit()
    params = block_params(RANDOM_SPIKES, noise_shift=1, rate=6, magnitude=2047)
    first = first_edge_after_ring(scenario)
    records = traffic(scenario, first, 3, params, 0xA000)
    records.append(scenario.block(first + 3 * SPACING, 0xA003, params, words=140, label="cut by the reset"))

    # ring traffic across the core reset, and a COMMIT that ends while the core is held
    target = scenario.core_time(records[3].edge + 100)
    dropped_end = scenario.ring_edge_after(target) + 4
    fall = scenario.ring_time(dropped_end) - 37000
    rise = scenario.reset("core", fall, MINIMUM_RESET)
    scenario.ring_at(fall - 400000)
    scenario.write(model.KERNEL + 4, 0x155, hop=3)
    scenario.fetch(hop=1)
    scenario.frame([7] + list(range(0x30, 0x39)), edge=dropped_end - 13)
    scenario.commit(edge=dropped_end - 2)
    scenario.read(model.GAIN, hop=2, edge=dropped_end + 1)
    release = scenario.core_edge_after(rise)
    scenario.block(release, 0xAAAA, params, words=1, label="in_start in the first edge")
    accepted = scenario.block(release + 10, 0xBBBB, params, label="in_start 10 edges after")

    scenario.ring_at(rise + 130000)
    scenario.fetch()
    for address in (model.THRESHOLD + 0, model.KERNEL + 16, model.STATUS, model.GAIN_INIT):
        scenario.check(address)
    scenario.clear()
    scenario.fetch()

    write_kernel(scenario, pulse_kernel(width=1.8))
    scenario.write(model.THRESHOLD + 0, 1100)
    scenario.write(model.THRESHOLD + 1, 1000)
    scenario.commit()
    edge = max(accepted.last_edge() + 600, first_edge_after_ring(scenario))
    later = traffic(scenario, edge, 3, params, 0xA100)
    scenario.ring_at_edge(later[-1].edge + 600)
    for address in (model.BLOCK_COUNT, model.GAIN, model.LOG_POINTER):
        scenario.check(address)

    # second reset with the whole first block in the ignored edges, and a READ dropped by it
    scenario.check(model.THRESHOLD + 1)
    dropped_end = max(scenario.ring_edge_after(scenario.core_time(later[-1].edge + 1400)), scenario.ring_cursor) + 6
    fall = scenario.ring_time(dropped_end) - 37000
    rise = scenario.reset("core", fall, MINIMUM_RESET)
    scenario.read(model.THRESHOLD + 0, edge=dropped_end - 4)
    release = scenario.core_edge_after(rise)
    ignored = scenario.block(release + 7, 0xCCCC, params, label="in_start 7 edges after")
    scenario.ring_at(rise + 130000)
    scenario.fetch()
    scenario.ring_at_edge(ignored.last_edge() + 700)
    scenario.check(model.BLOCK_COUNT)

    # the reset cleared the lane kernel, so a commit of a low threshold alone cancels nothing
    scenario.write(model.THRESHOLD + 0, 900)
    scenario.commit()
    final_edge = scenario.core_edge_after(scenario.ring_time_now()) + 40
    final = scenario.block(final_edge, 0xDDDD, params, label="after the ignored block")
    scenario.ring_at_edge(final.last_edge() + 700)
    scenario.check(model.BLOCK_COUNT)
    scenario.check(model.LOG)
    return scenario


def ring_reset():
    scenario = start("ring_reset")
    write_kernel(scenario, pulse_kernel())
    scenario.write(model.THRESHOLD + 0, 1300)
    scenario.write(model.THRESHOLD + 1, 1200)
    scenario.commit()
    params = block_params(RANDOM_SPIKES, noise_shift=1, rate=6, magnitude=2047)
    first = first_edge_after_ring(scenario)
    records = traffic(scenario, first, 8, params, 0xB000)
    scenario.ring_at_edge(first + 20)
    scenario.check(model.THRESHOLD + 0)
    scenario.read(model.GAIN)
    scenario.ring_wait(15)

    # mid-traffic reset with a frame passing through and a CORE_RESET-free status after it
    frame = scenario.write(model.KERNEL + 9, 0x321, hop=2)
    fall = scenario.ring_time(frame.edge + 3) + 2000
    rise = scenario.reset("ring", fall, MINIMUM_RESET)
    release = scenario.ring_edge_after(rise)
    scenario.write(model.KERNEL + 9, 0x3FF, edge=release)
    scenario.write(model.KERNEL + 10, 0x0AA, edge=release + 12)
    scenario.fetch()
    scenario.check(model.KERNEL + 10)
    scenario.check(model.KERNEL + 9)

    # reset ending at each byte of an addressed WRITE
    for byte in range(8):
        scenario.ring_wait(6)
        frame_edge = scenario.ring_cursor + 6
        rise = scenario.ring_time(frame_edge + byte) - 5000
        scenario.reset("ring", rise - MINIMUM_RESET, MINIMUM_RESET)
        scenario.write(model.KERNEL + 11, 0x100 + byte, edge=frame_edge)
        scenario.ring_at(rise + 130000)
        scenario.fetch()
    scenario.check(model.KERNEL + 11)

    # frames two and four ring cycles after the release
    for delay in (2, 4):
        scenario.ring_wait(6)
        fall = scenario.ring_time(scenario.ring_cursor) + 3000
        rise = scenario.reset("ring", fall, MINIMUM_RESET)
        release = scenario.ring_edge_after(rise)
        scenario.write(model.KERNEL + 12, 0x200 + delay, edge=release + delay)
        scenario.ring_at(rise + 130000)
        scenario.check(model.KERNEL + 12)

    # reset while a READ is waiting for its answer
    scenario.read(model.THRESHOLD + 1)
    fall = scenario.ring_time(scenario.ring_cursor) + 3000
    rise = scenario.reset("ring", fall, MINIMUM_RESET)
    scenario.ring_at(rise + 40000)
    scenario.fetch()
    scenario.check(model.THRESHOLD + 1)
    scenario.ring_at_edge(records[-1].edge + 620)
    scenario.check(model.BLOCK_COUNT)
    scenario.check(model.LOG + 2 * 7)
    return scenario


def crossing():
    scenario = start("crossing")
    period = scenario.period
    targets = [model.KERNEL + 1, model.KERNEL + 2, model.THRESHOLD + 2, model.FLOOR]

    # twelve writes, a ring reset alone, and nothing may come back
    for number in range(12):
        scenario.write(targets[number % 4], 0x100 + 0x11 * number)
    scenario.ring_wait(10)
    fall = scenario.ring_time(scenario.ring_cursor) + 4000
    rise = scenario.reset("ring", fall, MINIMUM_RESET)
    scenario.ring_at(rise + 130000)
    for address in targets + [model.KERNEL + 0, model.STATUS]:
        scenario.check(address)

    # ring reset in each clk cycle across a WRITE
    swept = [model.KERNEL + 20 + number for number in range(8)]
    for number, offset in enumerate(range(-14, 46)):
        address = swept[number % len(swept)]
        frame = scenario.write(address, 0x400 + number)
        end = scenario.ring_time(frame.edge + len(frame.data))
        fall = end + offset * period + period // 2
        rise = scenario.reset("ring", fall, MINIMUM_RESET)
        scenario.ring_at(rise + 130000)
        scenario.check(address)
        scenario.write(address, 0x200 + number)
        scenario.ring_wait(4)

    # ring reset in each clk cycle across a READ and its answer
    for number, offset in enumerate(range(-14, 110)):
        frame = scenario.read(model.THRESHOLD + 2)
        end = scenario.ring_time(frame.edge + len(frame.data))
        fall = end + offset * period + period // 3
        rise = scenario.reset("ring", fall, MINIMUM_RESET)
        scenario.ring_at(rise + 40000)
        scenario.fetch()
        if number % 8 == 7:
            scenario.ring_at(rise + 130000)
            scenario.check(model.KERNEL + 20 + number % 8)
        scenario.ring_wait(4)
    for address in targets + swept:
        scenario.check(address)
    return scenario


def crossing_core():
    scenario = start("crossing_core")
    period = scenario.period
    swept = [model.KERNEL + 24 + number for number in range(4)]

    # core reset in each clk cycle across a WRITE, then a fresh write and read
    for number, offset in enumerate(range(-14, 40)):
        address = swept[number % len(swept)]
        frame = scenario.write(address, 0x600 + number)
        end = scenario.ring_time(frame.edge + len(frame.data))
        fall = end + offset * period + period // 2
        rise = scenario.reset("core", fall, MINIMUM_RESET)
        scenario.ring_at(rise + 130000)
        scenario.check(address)
        scenario.check(swept[(number + 1) % len(swept)])
        scenario.write(swept[(number + 2) % len(swept)], 0x500 + number)
        scenario.clear()

    # core reset in each clk cycle across a READ and its answer
    scenario.write(model.THRESHOLD + 2, 0x1234)
    for number, offset in enumerate(range(-14, 110)):
        frame = scenario.read(model.THRESHOLD + 2 if number % 2 else model.BUILD)
        end = scenario.ring_time(frame.edge + len(frame.data))
        fall = end + offset * period + period // 3
        rise = scenario.reset("core", fall, MINIMUM_RESET)
        scenario.ring_at(rise + 130000)
        scenario.fetch()
        scenario.clear()
        if number % 2 == 0:
            scenario.write(model.THRESHOLD + 2, 0x1234)

    # core reset at a growing delay after a ring reset alone, while the bridge leaves its flush
    for number, delay in enumerate(range(0, 130000, 7000)):
        scenario.ring_wait(4)
        fall = scenario.ring_time(scenario.ring_cursor) + 2500
        rise = scenario.reset("ring", fall, MINIMUM_RESET)
        core_rise = scenario.reset("core", rise + delay, MINIMUM_RESET)
        scenario.ring_at(core_rise + 130000)
        scenario.write(model.KERNEL + 29, 0x100 + number)
        scenario.check(model.KERNEL + 29)
        scenario.clear()

    # both resets together in the middle of a WRITE crossing
    frame = scenario.write(model.KERNEL + 30, 0x777)
    end = scenario.ring_time(frame.edge + len(frame.data))
    rise = scenario.reset("both", end - 3000, MINIMUM_RESET)
    scenario.ring_at(rise + 130000)
    scenario.fetch()
    for address in (model.KERNEL + 30, model.THRESHOLD + 2, model.STATUS):
        scenario.check(address)
    params = block_params(RANDOM_SPIKES, noise_shift=1, rate=6, magnitude=2047)
    edge = scenario.core_edge_after(rise) + 12
    scenario.block(edge, 0xE0, params, label="after both resets")
    scenario.ring_at_edge(edge + 700)
    scenario.check(model.BLOCK_COUNT)
    return scenario


def ring_frames():
    scenario = start("ring_frames")
    scenario.write(model.KERNEL + 7, 0x0AB)
    scenario.check(model.KERNEL + 7)

    # addressed frames cut after each byte, and too long by one
    full = {
        "write": [0, timeline.WRITE, 0x00, model.KERNEL + 7, 0x00, 0x00, 0x0F, 0xFF],
        "read": [0, timeline.READ, 0x00, model.KERNEL + 7],
        "fetch": [0, timeline.FETCH, 1, 2, 3, 4, 5, 6],
        "commit": [0, timeline.COMMIT],
        "clear": [0, timeline.CLEAR],
    }
    for data in full.values():
        for length in range(1, len(data)):
            scenario.frame(data[:length], gap=2)
        scenario.frame(data + [0x5A], gap=2)
    scenario.ring_wait(12)
    scenario.fetch()
    scenario.check(model.KERNEL + 7)
    scenario.check(model.STATUS)

    # unknown commands, merged frames and frames for other nodes
    scenario.frame([0, 0x00], gap=2)
    scenario.frame([0, 0x06, 0, 0], gap=2)
    scenario.frame([0, 0xFF, 1, 2, 3, 4, 5, 6], gap=2)
    scenario.write(model.KERNEL + 7, 0x001, gap=0)
    scenario.commit(gap=2)
    scenario.write(model.KERNEL + 7, 0x002, hop=1)
    scenario.fetch(hop=1)
    scenario.read(model.KERNEL + 7, hop=0x80)
    scenario.commit(hop=0xFF)
    scenario.frame([0x01], gap=2)
    scenario.frame([0x02, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88, 0x99, 0xAA, 0xBB, 0xCC])
    scenario.check(model.KERNEL + 7)
    scenario.check(model.STATUS)

    # FETCH right behind a READ, and a second READ before the first's answer
    scenario.write(model.KERNEL + 8, 0x321)
    scenario.check(model.KERNEL + 8)
    scenario.read(model.THRESHOLD + 1)
    scenario.fetch()
    scenario.ring_wait(12)
    scenario.read(model.BUILD)
    scenario.read(model.KERNEL + 7)
    scenario.ring_wait(24)
    scenario.fetch()

    # frame error count saturates, then CLEAR
    for _ in range(262):
        scenario.frame([0], gap=1)
    scenario.ring_wait(2)
    scenario.fetch()
    scenario.clear()
    scenario.fetch()
    scenario.check(model.KERNEL + 7)

    # READs one idle cycle apart can come faster than the core answers them and fill the queue.
    # A WRITE of its own tap follows every 16th READ. It may be dropped, but then S.DROPPED must be
    # set when the tap reads back unchanged. We wait the 100 ns that the bench allows per command.
    taps = range(12, 20)
    for tap in taps:
        for _ in range(16):
            scenario.read(model.BUILD)
        scenario.write(model.KERNEL + tap, 0x300 + tap)
    scenario.ring_wait(10 * 17 * len(taps))
    scenario.fetch()
    for tap in taps:
        scenario.check(model.KERNEL + tap)
    scenario.clear()
    scenario.fetch()
    return scenario


RUNS = {
    "workload": workload,
    "gain_loop": gain_loop,
    "gain_exact": gain_exact,
    "commit": commit,
    "registers": registers,
    "positions": positions,
    "inputs": inputs,
    "discard_start": discard_start,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "crossing": crossing,
    "crossing_core": crossing_core,
    "ring_frames": ring_frames,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                      "tests", "cases"))
    parser.add_argument("--summary", help="folder for readable summaries of each run")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    os.makedirs(arguments.out, exist_ok=True)
    for name in names:
        scenario = RUNS[name]()
        expect = timeline.simulate(scenario)
        path = os.path.join(arguments.out, name + ".hex")
        words = casefile.write(path, scenario, expect, GENERATOR)
        if arguments.summary:
            os.makedirs(arguments.summary, exist_ok=True)
            casefile.write_summary(os.path.join(arguments.summary, name + ".txt"), scenario, expect)
        print("%-14s %7d words, %3d blocks, %3d commands, %3d fetches, %6.1f us"
              % (name, words, len(expect.blocks), len(expect.commands), len(expect.fetches),
                 expect.end_time / 1e6))


if __name__ == "__main__":
    main()
