# ------------------------------------------------------------------
# errors.py: error type for bad or unsupported input
# ------------------------------------------------------------------


class InputError(Exception):
    """Bad or unsupported input, reported as one line and exit status 2."""


def fmt(value):
    """Compact number for messages, such as 80, 252.3 or 0.05."""
    if isinstance(value, (int, float)) and float(value).is_integer():
        return str(int(value))
    return f"{value:.1f}" if abs(value) >= 1 else f"{value:g}"
