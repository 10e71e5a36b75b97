import os
import sys

_model_folder = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if _model_folder not in sys.path:
    sys.path.insert(0, _model_folder)
