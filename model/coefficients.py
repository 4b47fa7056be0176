#!/usr/bin/env python3
# ============================================================================
# coefficients.py    Clip run interpolation coefficient sets
# ============================================================================

import argparse
import sys

import numpy as np

BANDWIDTH = 0.2
FRACTION_BITS = 14
COEF_WIDTH = 16
MAX_RUN = 3
TAP_COUNT = 6


def tap_offsets(run_len):
    return np.array([-3, -2, -1, run_len, run_len + 1, run_len + 2], dtype=float)


def autocorrelation(lag):
    # Flat spectrum below BANDWIDTH of the sample rate, unit power
    return np.sinc(2.0 * BANDWIDTH * np.asarray(lag, dtype=float))


def wiener_weights(run_len, index):
    taps = tap_offsets(run_len)
    matrix = autocorrelation(taps[:, None] - taps[None, :])
    target = autocorrelation(taps - index)
    return np.linalg.solve(matrix, target)


def fit_error(run_len, index, weights):
    # Mean-square error over signal power for the given weights
    taps = tap_offsets(run_len)
    matrix = autocorrelation(taps[:, None] - taps[None, :])
    target = autocorrelation(taps - index)
    weights = np.asarray(weights, dtype=float)
    return float(1.0 - 2.0 * weights @ target + weights @ matrix @ weights)


def quantize(weights):
    scale = 1 << FRACTION_BITS
    low = -(1 << (COEF_WIDTH - 1))
    high = (1 << (COEF_WIDTH - 1)) - 1
    codes = []
    for weight in weights:
        code = int(np.floor(weight * scale + 0.5))
        codes.append(min(max(code, low), high))
    return codes


def coefficient_sets():
    """Return {run_len: [[c0..c5] for each index]} as signed integers."""
    sets = {}
    for run_len in range(1, MAX_RUN + 1):
        sets[run_len] = [quantize(wiener_weights(run_len, index)) for index in range(run_len)]
    return sets


# ----------------------------------------------------------------------------
# SystemVerilog package
# ----------------------------------------------------------------------------

def package_text(sets):
    rule = "// " + "=" * 76
    lines = [
        rule,
        "// orr_coef_pkg.sv    Interpolation coefficients, generated file",
        "// Regenerate with: python3 model/coefficients.py --sv rtl/top/orr_coef_pkg.sv",
        rule,
        "",
        "package orr_coef_pkg;",
        "",
        f"  localparam int COEF_W = {COEF_WIDTH};",
        "",
        "  function automatic logic signed [15:0] coef(input logic [1:0] run_len,",
        "                                              input logic [1:0] idx,",
        "                                              input logic [2:0] tap);",
        "    logic signed [15:0] value;",
        "    case ({run_len, idx, tap})",
    ]
    for run_len in sorted(sets):
        for index, codes in enumerate(sets[run_len]):
            for tap, code in enumerate(codes):
                literal = f"-16'sd{-code}" if code < 0 else f"16'sd{code}"
                key = f"{{2'd{run_len}, 2'd{index}, 3'd{tap}}}"
                lines.append(f"      {key}: value = {literal:>11};")
    lines += [
        "      default:            value =      16'sd0;",
        "    endcase",
        "    return value;",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(sets, stream):
    scale = float(1 << FRACTION_BITS)
    stream.write("L  j   c0      c1      c2      c3      c4      c5     "
                 "error (dB)  quantized (dB)\n")
    for run_len in sorted(sets):
        for index, codes in enumerate(sets[run_len]):
            exact = wiener_weights(run_len, index)
            exact_db = 10.0 * np.log10(fit_error(run_len, index, exact))
            quant_db = 10.0 * np.log10(fit_error(run_len, index, np.array(codes) / scale))
            columns = " ".join(f"{code:7d}" for code in codes)
            stream.write(f"{run_len}  {index} {columns}   {exact_db:8.2f}    {quant_db:8.2f}\n")


def main():
    parser = argparse.ArgumentParser(description="Interpolation coefficient sets")
    parser.add_argument("--sv", metavar="FILE", help="write the SystemVerilog package")
    args = parser.parse_args()

    sets = coefficient_sets()
    report(sets, sys.stdout)
    if args.sv:
        with open(args.sv, "w") as handle:
            handle.write(package_text(sets))


if __name__ == "__main__":
    main()
