"""Wait states of a core access on the AHB-Lite slave, counted from the request channel's timing

The fabric side raises the request at the edge that starts the data phase (a read) or one edge later (a write),
once the synchronized acknowledge of the last access is low. Each level crosses a two-flip-flop synchronizer,
which takes it at its first clock edge after the change, or at the next edge where the first misses it, and
shows it one edge later. The core acknowledges 3 core cycles after the synchronized request for a register and 7
for the store, and drops the acknowledge one cycle after the synchronized request falls. The fabric side ends
the data phase one edge after the synchronized acknowledge rises, and lowers the request at that edge.

Times are in picoseconds, with fabric edges at multiples of the fabric period and core edges at every phase."""

import argparse
import itertools
import sys

FABRIC_PS = 25000
CORE_PS = {"120 MHz (release 3.0)": 8333, "90 MHz (release 2.0)": 11111}
ACK_CYCLES = {"register": 3, "store": 7}


def edge_after(time, period, phase):
    """The first edge strictly after time."""
    return phase + ((time - phase) // period + 1) * period


def synchronized(time, period, phase, late):
    """The edge at which a synchronizer shows a level that changed at time."""
    return edge_after(time, period, phase) + period * (2 if late else 1)


def answer(request, core_ps, phase, target, late_request, late_ack):
    """The fabric edge that ends the data phase, for a request raised at the given time."""
    seen = synchronized(request, core_ps, phase, late_request)
    ack = seen + ACK_CYCLES[target] * core_ps
    return synchronized(ack, FABRIC_PS, 0, late_ack) + FABRIC_PS


def request_time(start, ack_low, write):
    """When the fabric side raises the request of a data phase that starts at start."""
    if not write and ack_low <= start - FABRIC_PS:
        return start
    if write and ack_low <= start:
        return start + FABRIC_PS
    return max(ack_low, start) + FABRIC_PS


def worst_waits(core_ps, phase_step, late_levels=True):
    """The most wait states of each access, alone and back to back after another core access."""
    lates = (False, True) if late_levels else (False,)
    worst = {}
    for phase in range(0, core_ps, phase_step):
        for target, write, late in itertools.product(ACK_CYCLES, (False, True), itertools.product(lates, repeat=4)):
            # alone: the data phase starts at 0 with the acknowledge low
            end = answer(request_time(0, -FABRIC_PS, write), core_ps, phase, target, late[0], late[1])
            key = ("alone", target, write)
            worst[key] = max(worst.get(key, 0), end // FABRIC_PS)
            # back to back: the next data phase starts one edge after this one ends, while the handshake returns
            start = end + FABRIC_PS
            ack_fall = synchronized(end, core_ps, phase, late[2]) + core_ps
            ack_low = synchronized(ack_fall, FABRIC_PS, 0, late[3])
            for next_target, next_write in itertools.product(ACK_CYCLES, (False, True)):
                for late_request, late_ack in itertools.product(lates, repeat=2):
                    next_end = answer(request_time(start, ack_low, next_write), core_ps, phase, next_target,
                                      late_request, late_ack)
                    key = ("back to back", next_target, next_write)
                    worst[key] = max(worst.get(key, 0), (next_end - start) // FABRIC_PS)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Most wait states of a core access at the rated clocks")
    parser.add_argument("--phase-step", type=int, default=7, help="step of the core clock phase in ps")
    arguments = parser.parse_args()
    print(f"fabric clock {FABRIC_PS} ps; the core clock's phase in steps of {arguments.phase_step} ps")
    for name, core_ps in CORE_PS.items():
        for late_levels, how in ((True, "a synchronizer may take a level one edge late"),
                                 (False, "every synchronizer takes a level at its first edge")):
            worst = worst_waits(core_ps, arguments.phase_step, late_levels)
            print(f"core clock {name}, {how}:")
            for (case, target, write), waits in sorted(worst.items()):
                print(f"  {case:12s} {target:8s} {'write' if write else 'read':5s} {waits:3d} wait states")
            print(f"  most: {max(worst.values())} wait states")
    return 0


if __name__ == "__main__":
    sys.exit(main())
