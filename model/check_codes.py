#!/usr/bin/env python3
"""Code generators against values typed in from the interface specifications.

C/A: first 10 chips and G2 delays of IS-GPS-200, Table 3-Ia.
L2 CM and CL: initial and end register states of IS-GPS-200, Table 3-IIa.
L5 I5 and Q5: XB code advances and initial XB states of IS-GPS-705, Tables 3-Ia and 3-Ib.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import codes  # noqa: E402

TYPES = {"ca": codes.CA, "cm": codes.L2CM, "cl": codes.L2CL, "i5": codes.L5I, "q5": codes.L5Q}
NAMES = {value: key.upper() for key, value in TYPES.items()}


def bit_string(bits):
    return "".join(str(bit) for bit in bits)


def own_chips(code_type, init, count):
    # the L2C generator steps in slots; keep the code's own slots only
    slots = codes.chips(code_type, init, 0 if code_type == codes.L2CM else 1, 2 * count)
    return slots[::2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--init", action="append", default=[], metavar="TYPE:PRN:VALUE",
                        help="replace one code_init (TYPE ca, cm, cl, i5 or q5) before the check")
    arguments = parser.parse_args()

    inits = {}
    for code_type, table in ((codes.CA, codes.CA_FIRST_CHIPS), (codes.L2CM, codes.L2CM_INIT),
                             (codes.L2CL, codes.L2CL_INIT), (codes.L5I, codes.L5I_XB_INIT),
                             (codes.L5Q, codes.L5Q_XB_INIT)):
        for prn in table:
            inits[(code_type, prn)] = codes.code_init(code_type, prn)
    for item in arguments.init:
        name, prn, value = item.split(":")
        inits[(TYPES[name.lower()], int(prn))] = int(value, 0)

    failures = 0

    def report(label, got, expected):
        nonlocal failures
        ok = got == expected
        failures += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {label}: {got}" + ("" if ok else f" expected {expected}"))

    # first chips
    for (code_type, prn), init in sorted(inits.items()):
        if code_type in (codes.L2CM, codes.L2CL):
            bits = own_chips(code_type, init, 16)
        else:
            bits = codes.chips(code_type, init, 0, 16)
        print(f"     {NAMES[code_type]} PRN {prn:2d} code_init 0x{init:07X} first chips {bit_string(bits)}")

    # C/A
    for prn, first in codes.CA_FIRST_CHIPS.items():
        init = inits[(codes.CA, prn)]
        report(f"CA PRN {prn} first 10 chips", f"{int(bit_string(codes.chips(codes.CA, init, 0, 10)), 2):04o}", f"{first:04o}")
        report(f"CA PRN {prn} G2 delay", f"0x{init:03X}", f"0x{codes.ca_init_from_delay(codes.CA_G2_DELAY[prn]):03X}")
        state, _, _ = codes.run(codes.CA, init, codes.restart_state(codes.CA, 0, init), 0, 0, 1023)[1][-1]
        report(f"CA PRN {prn} period", f"0x{state:05X}", f"0x{codes.restart_state(codes.CA, 0, init):05X}")

    # L2C end states: state of the last chip of each code, by stepping (CM) and by jump (CL)
    for prn in codes.L2CM_END:
        init = inits[(codes.L2CM, prn)]
        register = init
        for _ in range(10229):
            register = codes.step_galois(register)
        report(f"CM PRN {prn} end state", f"{register:09o}", f"{codes.L2CM_END[prn]:09o}")
        report(f"CM PRN {prn} jump", f"{codes.galois_jump(init, 10229):09o}", f"{register:09o}")
        state, _, _ = codes.generator_at(codes.L2CM, init, 20458)
        report(f"CM PRN {prn} slot 20458", f"{state:09o}", f"{codes.L2CM_END[prn]:09o}")
    for prn in codes.L2CL_END:
        init = inits[(codes.L2CL, prn)]
        state, _, _ = codes.generator_at(codes.L2CL, init, 1534499)
        report(f"CL PRN {prn} end state", f"{state:09o}", f"{codes.L2CL_END[prn]:09o}")

    # L5
    for code_type, advances, states in ((codes.L5I, codes.L5I_XB_ADVANCE, codes.L5I_XB_INIT),
                                        (codes.L5Q, codes.L5Q_XB_ADVANCE, codes.L5Q_XB_INIT)):
        for prn, stages in states.items():
            init = inits[(code_type, prn)]
            report(f"{NAMES[code_type]} PRN {prn} XB advance", f"0x{init:04X}",
                   f"0x{codes.l5_init_from_advance(advances[prn]):04X}")
            report(f"{NAMES[code_type]} PRN {prn} XB stages", f"0x{init:04X}",
                   f"0x{codes.stage_string_to_int(stages):04X}")
    xa = 0x1FFF
    for _ in range(8190):
        xa = codes.step_fibonacci(xa, codes.XA_TAPS, 13)
    report("XA after 8190 steps is not all ones", xa != 0x1FFF, True)

    # secondary code across a period boundary: chip 0 of the next period flips with NH
    init = inits[(codes.L5Q, 1)]
    for period in range(20):
        head = codes.chips(codes.L5Q, init, period * 10230, 1)[0]
        base = codes.chips(codes.L5Q, init, 0, 1)[0]
        if head != base ^ int(codes.NH20[period]):
            report(f"Q5 NH20 bit {period}", head, base ^ int(codes.NH20[period]))

    print(f"{'PASS' if failures == 0 else 'FAIL'}: {failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
