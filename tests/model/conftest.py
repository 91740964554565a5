# Model test setup

import sys
from pathlib import Path

# Put the repository root on the path so that the model package imports
sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
