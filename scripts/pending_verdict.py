import sys
from pathlib import Path

PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"


def verdict(found, message, key):
    """Print the check's verdict line and exit with its status.

    A known miss stands in signoff/pending under a key without a colon, and a row whose check passes fails.
    """
    keys = [line.split()[0] for line in PENDING.read_text().splitlines() if line.strip()] if PENDING.exists() else []
    listed = key in keys
    if found and listed:
        print(f"OPEN  {message} ({key} in signoff/pending)")
    elif found:
        print(f"FAIL  {message}")
    elif listed:
        print(f"FAIL  {message}, but signoff/pending still lists {key}")
    else:
        print(f"pass  {message}")
    sys.exit(1 if bool(found) != listed else 0)
