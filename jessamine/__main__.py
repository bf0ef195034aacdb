import os
import sys

# small dense solves slow down many times over when BLAS spreads them across a loaded machine's cores
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

from jessamine.cli import main  # noqa: E402

sys.exit(main())
