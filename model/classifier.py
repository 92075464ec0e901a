"""Result classifier reference model"""

# Register reset values (SLOPE_FAST -2.0, SLOPE_SLOW -0.25, AMP_MIN -5.0)
DEFAULT_THRESHOLDS = {
    "slope_fast": -4096,
    "slope_slow": -512,
    "amp_min": -5120,
    "min_count": 8,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fit_fields(fit_data):
    """Split a lane's 60-bit fit record into its fields, intercept and slope signed."""
    return {
        "contact": fit_data & 0x3FF,
        "intercept": signed(fit_data >> 10, 16),
        "slope": signed(fit_data >> 26, 16),
        "count": (fit_data >> 42) & 0x1F,
        "quality": (fit_data >> 47) & 0x1FFF,
    }


def classify(fit_data: int, thresholds: dict) -> int:
    """Return the class (0 to 3) of a fit record under the given thresholds.

    Thresholds may be given signed or as 16-bit register values. The count
    and MIN_COUNT compare unsigned, the other fields signed.
    """
    fields = fit_fields(fit_data)
    slope_fast = signed(thresholds["slope_fast"], 16)
    slope_slow = signed(thresholds["slope_slow"], 16)
    amp_min = signed(thresholds["amp_min"], 16)
    min_count = thresholds["min_count"] & 0x1F

    if fields["count"] < min_count or fields["intercept"] < amp_min:
        return 3
    if fields["slope"] <= slope_fast:
        return 0
    if fields["slope"] <= slope_slow:
        return 1
    return 2


def record(fit_data: int, lane: int, cls: int) -> int:
    """Return the 64-bit result record of a fit from the given lane with the given class."""
    fit_data &= (1 << 60) - 1
    contact = fit_data & 0x3FF
    rest = fit_data >> 10
    return (rest << 14) | ((cls & 3) << 12) | ((lane & 3) << 10) | contact


def _check(condition, message):
    if not condition:
        raise SystemExit(f"classifier self-check failed: {message}")


def _self_check():
    # Class boundaries under the reset thresholds
    def fit(intercept, slope, count, contact=5, quality=0x1ABC):
        return ((quality << 47) | (count << 42) | ((slope & 0xFFFF) << 26)
                | ((intercept & 0xFFFF) << 10) | contact)

    cases = [
        (fit(0, -4096, 16), 0),
        (fit(0, -4095, 16), 1),
        (fit(0, -512, 8), 1),
        (fit(0, -511, 8), 2),
        (fit(0, 32767, 16), 2),
        (fit(0, -8000, 7), 3),
        (fit(-5121, -8000, 16), 3),
        (fit(-5120, -8000, 16), 0),
        (fit(-32768, 0, 16), 3),
    ]
    raw = {"slope_fast": 0xF000, "slope_slow": 0xFE00, "amp_min": 0xEC00, "min_count": 8}
    for data, expected in cases:
        for thresholds in (DEFAULT_THRESHOLDS, raw):
            got = classify(data, thresholds)
            _check(got == expected, f"{data:015x} gives class {got}, not {expected}")

    # Record layout
    packed = record(fit(-3, 77, 16, contact=1023, quality=0x1FFF), 2, 1)
    _check(packed & 0x3FF == 1023, "contact")
    _check((packed >> 10) & 3 == 2, "lane")
    _check((packed >> 12) & 3 == 1, "class")
    _check(signed(packed >> 14, 16) == -3, "intercept")
    _check(signed(packed >> 30, 16) == 77, "slope")
    _check((packed >> 46) & 0x1F == 16, "count")
    _check(packed >> 51 == 0x1FFF, "quality")
    print("classifier self-check passed")


if __name__ == "__main__":
    _self_check()
