import sys

from jessamine.cli import main

sys.exit(main())
