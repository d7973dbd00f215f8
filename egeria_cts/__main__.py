# ------------------------------------------------------------------
# __main__.py: entry point for python -m egeria_cts
# ------------------------------------------------------------------

import sys

from egeria_cts.cli import main

sys.exit(main())
