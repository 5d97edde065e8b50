"""Simulator runs for the scan and four-state checks"""

import os
import re
import shlex
import signal
import subprocess
import threading
from pathlib import Path


class RunError(Exception):
    pass


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise RunError("PDK_ROOT is not set")
    path = Path(root, "ihp-sg13g2", *parts)
    if not path.exists():
        raise RunError(f"{path} not found")
    return path


def sram_models():
    folder = kit_path("libs.ref", "sg13g2_sram", "verilog")
    masters = os.environ.get("SRAM_MASTERS", "RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist").split()
    return [folder / f"{master}.v" for master in masters] + [folder / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def cell_library():
    folder = kit_path("libs.ref", "sg13g2_stdcell", "verilog")
    return [folder / "sg13g2_udp.v", folder / "sg13g2_stdcell.v"]


def write_file_list(path, defines, libraries, files):
    for name in list(libraries) + list(files):
        if not Path(name).is_file():
            raise RunError(f"{name} not found")
    lines = [f"+define+{name}" for name in defines]
    lines += [f"-v {name}" for name in libraries]
    lines += [str(name) for name in files]
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(template, files, top, plusargs, log, prefix, timeout):
    """Runs the simulator, echoes the bench's own lines and returns them with the exit code."""
    if "{files}" not in template or "{top}" not in template:
        raise RunError(f"simulator command '{template}' lacks {{files}} or {{top}}")
    command = shlex.split(template.format(files=files, top=top)) + list(plusargs)
    bench_lines = []
    with open(log, "w") as record:
        record.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            raise RunError(f"simulator did not start: {error}")

        # Stop the whole run once it is over time
        expired = threading.Event()

        def stop():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        watchdog = threading.Timer(timeout, stop)
        watchdog.start()
        try:
            for line in process.stdout:
                record.write(line)
                line = line.rstrip("\n")
                if line.startswith(prefix):
                    bench_lines.append(line)
                    print(f"  {line}", flush=True)
            code = process.wait()
        finally:
            watchdog.cancel()
    if expired.is_set():
        raise RunError(f"simulator timed out after {timeout:.0f} s, see {log}")
    return code, bench_lines


def parse(lines, patterns, prefix):
    """Matches every bench line to one of the patterns, or raises on the first that fits none."""
    parsed = []
    for line in lines:
        for name, pattern in patterns.items():
            match = re.fullmatch(pattern, line[len(prefix):].strip())
            if match:
                parsed.append((name, match))
                break
        else:
            raise RunError(f"unparsed line: {line}")
    return parsed
