# Slack at the endpoints that the release 1.1 patch touches, before and after

import argparse
import re
import sys

ENDPOINTS = [
    ("MUTE flip-flop D", r"spare_store_channel_0_flop/D"),
    ("load_lock D", r"u_table_ctrl\.load_lock\$_DFFE_PP0P_/D"),
    ("load_lock SCD", r"u_table_ctrl\.load_lock\$_DFFE_PP0P_/SCD"),
    ("ans_rdata[1] D", r"u_table_ctrl\.ans_rdata\[1\]\$_DFFE_PP_/D"),
    ("dly_valid D", r"u_out_stage\.dly_valid\$_DFF_PP0_/D"),
    ("beat_number D", r"u_out_stage\.beat_number\[\d\]\$_DFFE_PP0P_/D"),
    ("dly_delay D", r"u_out_stage\.dly_delay\[\d+\]\$_DFFE_PP_/D"),
]
CORNERS = [("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")]


def worst_slacks(run, corner):
    found = {}
    lines = []
    for mode in ("func", "shift"):
        path = f"{run}/timing/{mode}/{corner}/sta.tsv"
        try:
            lines += open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"eco-slack: cannot read {path}: {error}")
    for line in lines:
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        check, slack, endpoint = fields[2], float(fields[4]), fields[5]
        for name, pattern in ENDPOINTS:
            if check in ("setup", "hold") and re.fullmatch(pattern, endpoint):
                key = (name, check)
                found[key] = min(found.get(key, slack), slack)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("before", help="sign-off folder of release 1.0")
parser.add_argument("after", help="sign-off folder of release 1.1")
arguments = parser.parse_args()

# Print one row for each endpoint, with the worst setup and hold of both modes at both corners before and after
print(f"{'Endpoint':18s} {'Check':5s} " + " ".join(f"{c + ' ' + w:>12s}" for c, _ in CORNERS for w in ("1.0", "1.1")))
for name, _ in ENDPOINTS:
    for check in ("setup", "hold"):
        row = []
        for _, corner in CORNERS:
            for run in (arguments.before, arguments.after):
                value = worst_slacks(run, corner).get((name, check))
                row.append("-" if value is None else f"{value:+.3f}")
        print(f"{name:18s} {check:5s} " + " ".join(f"{value:>12s}" for value in row))
