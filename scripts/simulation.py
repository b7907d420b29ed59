import subprocess
import time


def run_logged(command, log, timeout, fail):
    # Runs the simulator with its output in log. Returns the exit status and
    # the seconds it took. A time-out or a simulator that does not start fails.
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    return status, time.monotonic() - start
