#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

LEVELS = ("lfsu_part", "lfsu_top")
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LIMIT_NS = 0.005


def fail(message):
    print(f"check_views_sdc: {message}: FAIL")
    sys.exit(1)


def signoff_figures(report, level):
    try:
        figures = json.loads(Path(report).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{level}: sign-off report {report} cannot be read ({error})")
    found = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            for check in ("setup", "hold"):
                value = figures.get(f"{check}_slack_{mode}_{name}_ns")
                value = value.get("value") if isinstance(value, dict) else value
                found[mode, corner, check] = float(value) if value is not None else None
    return found


# one folder a session, holding copies of the view files and nothing else
def stage(views, level, mode, corner, edit, root, part_liberty=None):
    folder = Path(tempfile.mkdtemp(prefix=f"{level}_{mode}_{corner}_", dir=root))
    level_views = Path(views) / level
    files = [f"{level}.v", f"{level}_{corner}.spef", f"{level}_{mode}_{corner}.sdc"]
    if level == "lfsu_top":
        files.append(f"lfsu_part_{corner}.lib")
    for name in files:
        source = level_views / name if name.startswith(level) else Path(part_liberty or Path(views) / "lfsu_part") / name
        if not source.is_file():
            raise FileNotFoundError(f"view {source} not found")
        shutil.copy(source, folder / name)
    # the views of an older release held the files that their SDC sourced
    for source in level_views.glob("*"):
        if source.suffix in (".sdc", ".tcl") and not (folder / source.name).exists():
            shutil.copy(source, folder / source.name)
    if edit:
        for sdc in folder.glob("*.sdc"):
            subprocess.run(["sed", "-i", "-f", str(Path(edit).resolve()), str(sdc)], check=True)
    shutil.copy(Path(__file__).with_name("views_sdc_time.tcl"), folder / "time.tcl")
    return folder


# The session runs in a mount namespace of its own, in which every hidden folder is an empty tmpfs.
def hidden_session(folder, level, mode, corner, hide, threads):
    mounts = "".join(f"mount -t tmpfs tmpfs {path}; " for path in hide)
    proofs = "".join(f'test -z "$(ls -A {path})"; ' for path in hide)
    script = (f"set -e; mount --make-rprivate /; {mounts}{proofs}cd {folder}; "
              f"echo \"hidden: {' '.join(hide)}\"; echo \"folder: $(ls | tr '\\n' ' ')\"; set +e; "
              f"sta -no_init -no_splash -threads {threads} -exit time.tcl")
    environment = dict(os.environ, TIME_LEVEL=level, TIME_MODE=mode, TIME_CORNER=corner)
    result = subprocess.run(["unshare", "-m", "bash", "-c", script], cwd="/", env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = result.stdout
    (folder / "time.log").write_text(log)
    slacks = dict(re.findall(r"^worst slack (max|min) (\S+)$", log, re.M))
    problems = [line for line in log.splitlines() if re.match(r"(Error|Warning|\[ERROR|\[WARNING)", line)]
    if result.returncode or len(slacks) != 2 or problems or not log.startswith("hidden:"):
        return None, None, (problems or log.strip().splitlines()[-3:] or ["no output"])
    return float(slacks["max"]), float(slacks["min"]), []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--hide", nargs="*", default=[])
    parser.add_argument("--edit", help="a sed script applied to every staged SDC")
    parser.add_argument("--part-liberty", help="a folder with other Liberty views of the partition, for the top")
    parser.add_argument("--keep", help="a folder that keeps each session's folder")
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    # sign-off, the project and its build are hidden, and the staged copies must stay outside them
    tool = Path(shutil.which("signoff") or fail("signoff is not installed")).resolve().parent.parent
    wanted = {tool, Path.cwd().resolve(), Path("build").resolve(), *(Path(path).resolve() for path in options.hide)}
    hide = sorted(str(path) for path in wanted if not any(path != other and path.is_relative_to(other) for other in wanted))
    root = Path(tempfile.mkdtemp(prefix="check_views_sdc_"))
    if any(root.is_relative_to(path) for path in hide):
        fail(f"the staging folder {root} lies in a hidden folder")
    for path in hide:
        if not Path(path).is_dir():
            fail(f"{path} is not a folder to hide")

    figures = {level: signoff_figures(Path(options.signoff) / level / "report.json", level) for level in options.levels}
    jobs = [(level, mode, corner) for level in options.levels for mode in options.modes for corner in CORNERS]
    folders = {}
    for job in jobs:
        try:
            folders[job] = stage(options.views, *job, options.edit, root, options.part_liberty)
        except (OSError, subprocess.CalledProcessError) as error:
            fail(f"{' '.join(job)}: {error}")
    with concurrent.futures.ThreadPoolExecutor(options.sessions) as pool:
        results = dict(zip(jobs, pool.map(lambda job: hidden_session(folders[job], *job, hide, options.threads), jobs)))

    failed = 0
    print(f"{'level':10} {'mode':6} {'corner':6} {'check':6} {'sign-off':>9} {'view':>9} {'diff':>8}")
    for job in jobs:
        setup, hold, problems = results[job]
        for check, value in (("setup", setup), ("hold", hold)):
            reference = figures[job[0]][job[1], job[2], check]
            if value is None or reference is None:
                shown = [f"{x:+.4f}" if x is not None else "missing" for x in (reference, value)]
                print(f"{job[0]:10} {job[1]:6} {job[2]:6} {check:6} {shown[0]:>9} {shown[1]:>9} {'':>8}  FAIL")
                failed += 1
                continue
            difference = value - reference
            verdict = "ok" if abs(difference) <= LIMIT_NS + 1e-9 else "FAIL"
            failed += verdict != "ok"
            print(f"{job[0]:10} {job[1]:6} {job[2]:6} {check:6} {reference:+9.4f} {value:+9.4f} {difference:+8.4f}  {verdict}")
        for line in problems[:3]:
            print(f"  {' '.join(job)}: {line}")
        if len(problems) > 3:
            print(f"  {' '.join(job)}: and {len(problems) - 3} more, in time.log")

    if options.keep:
        Path(options.keep).mkdir(parents=True, exist_ok=True)
        for job, folder in folders.items():
            target = Path(options.keep) / "_".join(job)
            shutil.rmtree(target, ignore_errors=True)
            shutil.copytree(folder, target, ignore=shutil.ignore_patterns("*.spef", "*.v", "*.lib"))
    shutil.rmtree(root)
    if failed:
        fail(f"{failed} figures missing or more than {LIMIT_NS * 1000:.0f} ps from sign-off")
    print(f"check_views_sdc: every figure within {LIMIT_NS * 1000:.0f} ps of sign-off: PASS")


if __name__ == "__main__":
    main()
