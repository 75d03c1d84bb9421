#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coefficients  # noqa: E402
import kclock_model as km  # noqa: E402


def check_bank_interleave():
    assert km.history_address(0) == (0, 0, 0)
    assert km.history_address(3) == (1, 0, 1)
    assert km.history_address(8) == (0, 1, 0)
    assert km.history_address(13) == (2, 1, 1)
    assert km.history_address(2047) == (3, 255, 1)
    assert km.history_address(2048) == (0, 0, 0)


def check_read_addresses():
    # s0 = 10: pair 5, banks 1 to 3 read word 1 and bank 0 reads word 2
    assert km.read_addresses(10) == [2, 1, 1, 1]
    assert km.window_entries(10)[0] == (1, 1, 0)
    assert km.window_entries(10)[7] == (0, 2, 1)

    # wrap: s0 = 2046 is pair 1023 in bank 3, word 255, and pairs 0 to 2 follow at word 0
    assert km.read_addresses(2046) == [0, 0, 0, 255]
    assert [entry[0] for entry in km.window_entries(2046)] == [3, 3, 0, 0, 1, 1, 2, 2]

    # every tap read through the bank addresses lands on its own sample
    for s0 in range(0, 2048, 7):
        addresses = km.read_addresses(s0)
        for m in range(6):
            index = (s0 + m) % 2048
            bank, word, half = km.history_address(index)
            entry = km.window_entries(s0 - s0 % 2)[(s0 % 2) + m]
            assert entry == (bank, word, half), (s0, m)
            assert addresses[bank] == word


def check_clamp(taps=6):
    # V = 100 words (newest sample 399), F = 100 words (oldest sample 0)
    assert km.clamp_window(394, 100, 100, taps) == (394, False)
    assert km.clamp_window(397, 100, 100, taps) == (394, True)
    assert km.clamp_window((400 - 1800) % 2048, 100, 100, taps) == (394, True)
    assert km.clamp_window(0, 100, 100, taps) == (0, False)
    assert km.clamp_window(2047, 100, 100, taps) == (0, True)

    # wrap of the write count: V = 3 with F = 511 keeps the window behind sample 12
    assert km.clamp_window(7, 3, 511, taps) == (6, True)
    assert km.clamp_window(6, 3, 511, taps) == (6, False)
    assert km.clamp_window((12 - 1791) % 2048, 3, 511, taps) == ((12 - 1791) % 2048, False)
    assert km.clamp_window((12 - 1792) % 2048, 3, 511, taps) == (6, True)

    # a short history clamps an old window to its oldest sample
    assert km.clamp_window((40 - 100) % 2048, 10, 10, taps) == (0, True)


def check_loop():
    loop = km.Loop(kp=3, ki=7, t0=0x4000)
    assert loop.step(1000) == 1000
    assert (loop.s, loop.period) == (17384, 0x4000)

    # error +100: proportional 12, integral 0
    assert loop.step(17484) == 17396
    assert (loop.s, loop.period) == (33780, 0x4000)

    # error -100: proportional -13, integral -1
    assert loop.step(33680) == 33767
    assert (loop.s, loop.period) == (33780 + 0x4000 - 14, 0x3FFF)

    # wrap below zero: error -5, integral -1
    loop = km.Loop(kp=0, ki=15, t0=0)
    loop.step(5)
    assert loop.step(0) == 0
    assert (loop.s, loop.period) == (km.MASK23, 0xFFFFF)


def check_interpolation(wrong=False):
    table = coefficients.coefficients(4)
    ramp = [0, 100, 200, 300]
    if wrong:
        ramp[1] = 101
    # half way between 100 and 200, four times 150 less the truncation of V1 and of the product
    assert km.interpolate(ramp, 128, table) == 599
    assert km.interpolate([100] * 4, 77, table) == 400
    assert km.interpolate([8191] * 6, 0, coefficients.coefficients(6)) == 32764

    # overshoot of full-scale samples saturates
    full_scale = [8191, -8192, 8191, 8191, -8192, 8191]
    assert km.interpolate(full_scale, 128, coefficients.coefficients(6)) == 32767
    assert km.interpolate([-v - 1 for v in full_scale], 128, coefficients.coefficients(6)) == -32768


def check_edge_decoder():
    def ones(low, high):
        return sum(1 << i for i in range(low, high + 1))

    assert km.decode_word(ones(4, 19), 0) == [4]
    assert km.decode_word(ones(4, 19) & ~(1 << 10), 0) == [4]
    assert km.decode_word(ones(4, 19) | (1 << 2), 0) == [3]
    assert km.decode_word(ones(2, 8) | ones(20, 28), 0) == [2, 20]
    assert km.decode_word(ones(0, 15), 0) == [0]
    assert km.decode_word(ones(0, 15), 1) == []
    assert km.decode_word(ones(17, 31), 1) == [17]


def check_queue():
    def line_model(pulses, words=200):
        model = km.Model()
        line = km.Line(0, 128)
        line.words = list(range(100, 100 + words))
        line.end = ("short",)
        line.last_word = line.words[-1]
        model.lines = [line]
        model.pulses = pulses
        model.reset_starts = [0]
        return model

    # one edge per cycle: one restart lengthening a clk_qtr period by 3 cycles fits, three do not
    for latency in (6, 18, 40):
        for pop_first in (False, True):
            assert line_model([3, 202]).queue_drops(latency, pop_first) == []
            drops = line_model([3, 202, 237, 272]).queue_drops(latency, pop_first)
            assert drops and all(index is not None for _, _, index in drops), (latency, pop_first)

    # two restarts lengthening it by one cycle each fit as well
    assert line_model([3, 200, 233]).queue_drops(18, False) == []

    # aligned pulses change nothing
    assert line_model([3, 199, 203]).queue_drops(18, False) == []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrong-input", action="store_true", help="feed one check a wrong tap to see it fail")
    args = parser.parse_args()

    check_bank_interleave()
    check_read_addresses()
    check_clamp()
    check_loop()
    check_interpolation(wrong=args.wrong_input)
    check_edge_decoder()
    check_queue()
    print("model checks passed")


if __name__ == "__main__":
    main()
