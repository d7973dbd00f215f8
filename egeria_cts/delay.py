# ------------------------------------------------------------------
# delay.py: NLDM tables, Elmore wires and slew degradation
# ------------------------------------------------------------------

import bisect
import math

# Slew at a wire's far end follows the PERI rule with the 10-90% step
# response of a single pole, sqrt(s_in^2 + (ln 9 * Elmore)^2).
LN9 = math.log(9.0)

# Elmore in ps from ohm and fF
PS_PER_OHM_FF = 1e-3


def _bracket(axis, value):
    """Index pair and weight for interpolation, extrapolating past the edges."""
    if len(axis) == 1:
        return 0, 0, 0.0
    position = bisect.bisect_right(axis, value) - 1
    position = min(max(position, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return position, position + 1, (value - low) / (high - low)


class Table2:
    """Delay or slew against input slew and load, bilinear with extrapolation."""

    def __init__(self, data, what):
        self.slews = [float(v) for v in data["slew"]]
        self.loads = [float(v) for v in data["load"]]
        self.values = [[float(v) for v in row] for row in data["value"]]
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            raise ValueError(f"{what}: table shape does not match its index")
        if self.slews != sorted(self.slews) or self.loads != sorted(self.loads):
            raise ValueError(f"{what}: table index is not increasing")
        if len(set(self.slews)) != len(self.slews) or len(set(self.loads)) != len(self.loads):
            raise ValueError(f"{what}: table index repeats a value")
        self.last_slew = len(self.slews) - 2
        self.last_load = len(self.loads) - 2

    def __call__(self, slew, load):
        slews, loads = self.slews, self.loads
        i = bisect.bisect_right(slews, slew) - 1
        i = 0 if i < 0 else (self.last_slew if i > self.last_slew else i)
        j = bisect.bisect_right(loads, load) - 1
        j = 0 if j < 0 else (self.last_load if j > self.last_load else j)
        u = (slew - slews[i]) / (slews[i + 1] - slews[i]) if self.last_slew >= 0 else 0.0
        v = (load - loads[j]) / (loads[j + 1] - loads[j]) if self.last_load >= 0 else 0.0
        row_low = self.values[i]
        row_high = self.values[i + 1] if self.last_slew >= 0 else row_low
        j1 = j + 1 if self.last_load >= 0 else j
        low = row_low[j] + (row_low[j1] - row_low[j]) * v
        high = row_high[j] + (row_high[j1] - row_high[j]) * v
        return low + (high - low) * u


class Table1:
    """Value against input slew, linear with extrapolation."""

    def __init__(self, slews, values, what):
        self.slews = [float(v) for v in slews]
        self.values = [float(v) for v in values]
        if not self.slews or len(self.slews) != len(self.values):
            raise ValueError(f"{what}: table shape does not match its index")
        if self.slews != sorted(self.slews):
            raise ValueError(f"{what}: table index is not increasing")

    def __call__(self, slew):
        i0, i1, u = _bracket(self.slews, slew)
        return self.values[i0] + (self.values[i1] - self.values[i0]) * u


class Cell:
    """A driving cell at one corner: input cap and rising delay and slew."""

    def __init__(self, master, cap, delay, slew, max_cap=None, max_slew=None):
        self.master = master
        self.cap = cap
        self.delay = delay
        self.slew = slew
        self.max_cap = max_cap
        self.max_slew = max_slew

    def drive(self, slew_in, load):
        return self.delay(slew_in, load), self.slew(slew_in, load)


class Wire:
    """Resistance (ohm/um) and capacitance (fF/um) of a layer pair's two directions."""

    def __init__(self, r_h, c_h, r_v, c_v):
        self.r_h, self.c_h, self.r_v, self.c_v = r_h, c_h, r_v, c_v
        self.r_mean = 0.5 * (r_h + r_v)
        self.c_mean = 0.5 * (c_h + c_v)

    def rc(self, horizontal):
        return (self.r_h, self.c_h) if horizontal else (self.r_v, self.c_v)


def elmore_path(wire, segments, load):
    """Elmore delay and wire cap of a chain of (length, horizontal) pieces ending on load."""
    total_cap = sum(length * wire.rc(horizontal)[1] for length, horizontal in segments)
    downstream = total_cap + load
    delay = 0.0
    for length, horizontal in segments:
        r, c = wire.rc(horizontal)
        piece_cap = c * length
        delay += r * length * (downstream - 0.5 * piece_cap)
        downstream -= piece_cap
    return delay * PS_PER_OHM_FF, total_cap


def elmore_uniform(wire, length, load):
    r, c = wire.r_mean, wire.c_mean
    return r * length * (0.5 * c * length + load) * PS_PER_OHM_FF


def degrade(slew, elmore):
    return math.sqrt(slew * slew + (LN9 * elmore) ** 2)
