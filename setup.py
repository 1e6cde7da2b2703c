# -----------------------------------------------------------------------------
# setup.py : build step of the pump binary
# -----------------------------------------------------------------------------

import os
import shlex
import subprocess
from pathlib import Path

from setuptools import setup
from setuptools.command.build_py import build_py
from setuptools.dist import Distribution

PUMP_SOURCES = sorted(str(path) for path in Path("software/pump").glob("*.c"))

# Never -march=native: gcc 12 miscompiles under it on some of the hosts.
PUMP_FLAGS = ["-std=gnu11", "-O2", "-Wall", "-Wextra", "-pthread"]


class BuildWithPump(build_py):
    def run(self):
        super().run()
        target = Path(self.build_lib) / "hythe_host" / "bin" / "hythe-pump"
        target.parent.mkdir(parents=True, exist_ok=True)
        command = shlex.split(os.environ.get("CC", "cc")) + PUMP_FLAGS + ["-o", str(target)]
        command += PUMP_SOURCES
        print(" ".join(command), flush=True)
        subprocess.run(command, check=True)


class BinaryDistribution(Distribution):
    def has_ext_modules(self):
        return True


setup(cmdclass={"build_py": BuildWithPump}, distclass=BinaryDistribution)
