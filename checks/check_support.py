"""Shared parts of the project checks"""

import os
import subprocess
import sys
import time

FLOW_STAGES = ['6_final', '5_route', '4_cts', '3_place', '3_3_place_gp']


class Check:
    """Progress lines, failures and the closing verdict of one check"""

    def __init__(self, name):
        self.name = name
        self.failures = []
        self.started = time.time()

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        print(f"{self.name}: FAIL {text}", flush=True)

    def require(self, condition, text):
        if not condition:
            self.fail(text)
        return condition

    def stop(self, text):
        self.fail(text)
        self.finish()

    def finish(self):
        seconds = time.time() - self.started
        if self.failures:
            print(f"{self.name}: FAIL ({len(self.failures)} failures, {seconds:.0f} s)", flush=True)
            sys.exit(1)
        print(f"{self.name}: PASS ({seconds:.0f} s)", flush=True)
        sys.exit(0)


def guarded(check, body):
    """Run body and turn any crash into a failing verdict"""
    try:
        body()
    except SystemExit:
        raise
    except BaseException as error:
        check.stop(f"crashed: {type(error).__name__}: {error}")
    check.finish()


def results_dir():
    return os.environ.get('RESULTS_DIR') or os.environ.get('FLOW_RESULTS') or \
        'build/flow/results/ihp-sg13g2/occlusion_filler/base'


def latest_database(results, stages=FLOW_STAGES):
    for stage in stages:
        path = os.path.join(results, stage + '.odb')
        if os.path.exists(path):
            return stage, path
    return None, None


def run_tool(check, command, log, timeout, cwd=None, env=None):
    """Run a tool into a log, failing the check on a time-out"""
    check.say(f"running {os.path.basename(command[0])}, log in {log}")
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            check.stop(f"{os.path.basename(command[0])} timed out after {timeout} s")
        except OSError as error:
            check.stop(f"cannot run {command[0]}: {error}")
    return result.returncode


def tail(path, count=20):
    try:
        with open(path) as handle:
            return handle.read().splitlines()[-count:]
    except OSError:
        return []
