"""Runs of the simulator for the project's gate-level checks."""
import os
import re
import shlex
import signal
import subprocess
import time


class SimulationError(Exception):
    pass


def sram_models(sources, out):
    """SRAM models, with run-time copies where their read and write messages
    must be turned off."""
    models = []
    for source in sources:
        if not os.path.isfile(source):
            raise SimulationError(f"model {source} does not exist")
        quiet, count = re.subn(r"(parameter\s+VERBOSE\s*=\s*)1", r"\g<1>0", open(source).read())
        if not count:
            models.append(source)
            continue
        os.makedirs(out, exist_ok=True)
        copy = os.path.join(out, os.path.basename(source))
        with open(copy, "w") as stream:
            stream.write(quiet)
        models.append(copy)
    return models


def run(template, files, top, plusargs, log, timeout, cwd=None):
    """Runs one simulation and returns its output and time.

    The template holds the simulator's whole command line with {files} (a
    file list), {top} and {plusargs} in it.
    """
    for path in files:
        if not os.path.isfile(path):
            raise SimulationError(f"{path} does not exist")
    file_list = os.path.splitext(log)[0] + ".f"
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    if "{files}" not in template or "{top}" not in template:
        raise SimulationError("the simulator command lacks {files} or {top}")
    command = shlex.split(template.replace("{plusargs}", " ".join(shlex.quote(arg) for arg in plusargs))
                          .replace("{files}", shlex.quote(os.path.abspath(file_list)))
                          .replace("{top}", top))
    with open(log + ".cmd", "w") as stream:
        stream.write(f"cd {shlex.quote(os.path.abspath(cwd or '.'))} && {shlex.join(command)}\n")
    start = time.monotonic()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True, text=True, errors="replace")
    except FileNotFoundError:
        raise SimulationError(f"simulator {command[0]} is not installed")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        with open(log, "w") as stream:
            stream.write(output)
        raise SimulationError(f"simulation stopped after {timeout} s, see {log}")
    seconds = time.monotonic() - start
    with open(log, "w") as stream:
        stream.write(output)
    if process.returncode != 0:
        raise SimulationError(f"simulator exit {process.returncode}, see {log}")
    return output, seconds
