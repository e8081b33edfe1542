"""Report file shared by the project's own checks."""

import sys
from pathlib import Path


def finish(path, title, lines, figure, value, failures):
    """Write the report, print it and exit 1 on any failure."""
    if value is None:
        failures = failures or ["no figure"]
    text = [title, ""] + list(lines) + [""]
    text.append(f"FIGURE {figure} {value if value is not None else 'none'}")
    text.append("FAIL " + "; ".join(failures) if failures else "PASS")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if failures else 0)
