"""The capture procedures of constraints/test_procedures.tsv and the grade periods of constraints/grades.sdc."""

import math
import pathlib
import re

GRADE = re.compile(r"^\s*(\d+)\s*\{core_period\s+([\d.]+)\s", re.M)


class Table:
    def __init__(self, procedures, settings):
        self.procedures = procedures
        self.settings = settings

    @property
    def settle_core_periods(self):
        return int(self.settings["settle_core_periods"])

    @property
    def shift_period_ns(self):
        return float(self.settings["shift_period_ns"])

    def pulses(self, name):
        if name not in self.procedures:
            raise ValueError(f"procedure table: no procedure {name}")
        return self.procedures[name]

    def pulsed_clocks(self):
        return sorted({clock for pulses in self.procedures.values() for pulse in pulses for clock in pulse["clocks"]})

    def spacings(self, core_period):
        """Tightest launch-to-capture spacing of each clock relation over the procedures, in the period's unit."""
        result = {}
        for name, pulses in self.procedures.items():
            for launch in pulses:
                if "launch" not in launch["roles"]:
                    continue
                for capture in pulses:
                    if capture["time"] <= launch["time"] or "capture" not in capture["roles"]:
                        continue
                    gap = (capture["time"] - launch["time"]) * core_period
                    for first in launch["clocks"]:
                        for second in capture["clocks"]:
                            if (first, second) not in result or gap < result[(first, second)][0]:
                                result[(first, second)] = (gap, name)
        return result

    def settle_vectors(self, core_period_ns):
        """Shift-period vectors with scan_en at its capture value before the first pulse."""
        return max(1, math.ceil(self.settle_core_periods * core_period_ns / self.shift_period_ns - 1e-9))


def read(path):
    procedures, settings = {}, {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) == 5:
            name, index, time, clocks, roles = fields
            pulses = procedures.setdefault(name, [])
            if int(index) != len(pulses) + 1:
                raise ValueError(f"{path}:{number}: pulse {index} of {name} out of order")
            if pulses and float(time) <= pulses[-1]["time"]:
                raise ValueError(f"{path}:{number}: pulse {index} of {name} is not after the one before")
            pulses.append({"index": int(index), "time": float(time), "clocks": clocks.split(","),
                           "roles": roles.split(",")})
        elif len(fields) == 2:
            settings[fields[0]] = fields[1]
        else:
            raise ValueError(f"{path}:{number}: expected 5 fields for a pulse or 2 for a setting")
    for key in ("settle_core_periods", "shift_period_ns"):
        if key not in settings:
            raise ValueError(f"{path}: no setting {key}")
    if not procedures:
        raise ValueError(f"{path}: no procedures")
    return Table(procedures, settings)


def grade_periods(path):
    """Core period of each grade in ps, by grade name."""
    found = {name: float(period) for name, period in GRADE.findall(pathlib.Path(path).read_text())}
    if not found:
        raise ValueError(f"{path}: no grade in the grade table")
    return found
