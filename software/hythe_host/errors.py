# -----------------------------------------------------------------------------
# errors.py : command errors and exit statuses
# -----------------------------------------------------------------------------

import sys

EXIT_OK      = 0
EXIT_CHECK   = 1
EXIT_USAGE   = 2
EXIT_REFUSED = 3


class HytheError(Exception):
    """An error that ends the command with exit status 2."""


class TransportError(HytheError):
    pass


def report(message):
    print(f"hythe: {message}", file=sys.stderr)
