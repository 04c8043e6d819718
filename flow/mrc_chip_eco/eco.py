"""The revision's one flow stage: connects spares on the base chip's final
database and routes the touched nets with every other net held, in rounds until
the router and the antenna check report no violation, then writes the
variant's 6_1_fill.odb.
    python3 eco.py BASE.odb WORK_DIR OUT.odb THREADS
"""
import os
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROUNDS = 8
ITERATIONS = 10


def openroad(work, log, args, env=None, python=False):
    command = ["openroad", "-exit", "-no_splash"]
    command += ["-python"] if python else ["-no_init", "-threads", THREADS]
    command += [str(arg) for arg in args]
    with open(work / log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env={**os.environ, **(env or {})})
    return result.returncode


def main():
    global THREADS
    base, work, output, THREADS = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3], sys.argv[4]
    work.mkdir(parents=True, exist_ok=True)
    # A work folder that holds the lists of an earlier stop goes on from them.
    for name in ("excluded_spares.txt", "released_nets.txt", "antenna_nets.txt", "blockages.txt"):
        if not (work / name).exists():
            (work / name).write_text("")

    # SPARE PINS UNDER OTHER NETS
    if not (work / "blocked_spares.txt").exists():
        if openroad(work, "spare_access.log", [HERE / "spare_access.py", base, work / "blocked_spares.txt"],
                    python=True):
            sys.exit("eco: spare_access failed, see %s" % (work / "spare_access.log"))

    # ROUNDS
    for round_number in range(1, ROUNDS + 1):
        env = {
            "ECO_BASE_ODB": base,
            "ECO_BLOCKED_SPARES": str(work / "blocked_spares.txt"),
            "ECO_EXCLUDED_SPARES": str(work / "excluded_spares.txt"),
            "ECO_HEAVY_NETS": str(work / "antenna_nets.txt"),
            "ECO_SPARES_USED": str(work / "spares_used.txt"),
            "ECO_TOUCHED_NETS": str(work / "connected_nets.txt"),
            "ECO_CONNECTED_ODB": str(work / "connected.odb"),
        }
        if openroad(work, "connect.log", [HERE / "connect.tcl"], env):
            sys.exit("eco: connect failed, see %s" % (work / "connect.log"))
        touched = (work / "connected_nets.txt").read_text().split() + (work / "released_nets.txt").read_text().split()
        (work / "touched_nets.txt").write_text("\n".join(sorted(set(touched))) + "\n")
        if openroad(work, "hold.log", [HERE / "hold.py", work / "connected.odb", work / "touched_nets.txt",
                                       work / "blockages.txt", work / "scratch.odb"], python=True):
            sys.exit("eco: hold failed, see %s" % (work / "hold.log"))
        env = {
            "ECO_SCRATCH_ODB": str(work / "scratch.odb"),
            "ECO_WORK": str(work),
            "ECO_ROUTED_ODB": str(work / "routed.odb"),
            "ECO_ROUTE_ITERATIONS": str(ITERATIONS),
        }
        if openroad(work, "route_%d.log" % round_number, [HERE / "route.tcl"], env):
            sys.exit("eco: routing failed, see %s" % (work / ("route_%d.log" % round_number)))

        # SPLICE AND CHECK
        if openroad(work, "splice.log", [HERE / "splice.py", work / "connected.odb", work / "routed.odb",
                                         work / "touched_nets.txt", work / "spliced.odb"], python=True):
            sys.exit("eco: splice failed, see %s" % (work / "splice.log"))
        env = {"ECO_SPLICED_ODB": str(work / "spliced.odb"), "ECO_TOUCHED_NETS": str(work / "touched_nets.txt"),
               "ECO_WORK": str(work)}
        if openroad(work, "check_%d.log" % round_number, [HERE / "check.tcl"], env):
            sys.exit("eco: check failed, see %s" % (work / ("check_%d.log" % round_number)))
        report = work / ("drc_%d.rpt" % round_number)
        report.write_text((work / "route_drc.rpt").read_text() + (work / "check_drc.rpt").read_text())
        shutil.copy(work / "antenna.rpt", work / ("antenna_%d.rpt" % round_number))
        status = openroad(work, "review_%d.log" % round_number,
                          [HERE / "review.py", work / "spliced.odb", report, work / "spares_used.txt",
                           work / "touched_nets.txt", work / "excluded_spares.txt", work / "released_nets.txt",
                           work / "antenna.rpt", work / "antenna_nets.txt", work / "blockages.txt"],
                          python=True)
        print("round %d: %s" % (round_number, (work / ("review_%d.log" % round_number)).read_text().strip().splitlines()[-1]))
        sys.stdout.flush()
        if status == 0:
            break
        if status == 1 or round_number == ROUNDS:
            sys.exit("eco: violations left after round %d, see %s" % (round_number, report))

    shutil.copy(work / "spliced.odb", output)
    print((work / "splice.log").read_text().strip().splitlines()[-1])

main()
