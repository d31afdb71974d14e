#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "diag_queue_lanes"))
import make_copies  # noqa: E402

if __name__ == "__main__":
    make_copies.main("tokens", "never clear a row's wait for its phase bits")
