import os

# The BLAS kernel is pinned before numpy loads it: the FMA kernels (Haswell and later) round a
# few channel products differently, which moves a quantized pilot sample by one step, and the
# committed test vectors must come out the same on every x86-64 host.
os.environ.setdefault("OPENBLAS_CORETYPE", "Sandybridge")
