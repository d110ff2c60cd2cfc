"""Loads the model and the case generator for the random-scene scripts.

model_dir, when given, takes the model module from another directory, so
that the same scenes run through another version of the model.
"""
import importlib
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent


def load(model_dir):
    sys.path.insert(0, str(HERE))
    if model_dir:
        sys.path.insert(0, model_dir)
    hm = importlib.import_module("huallaga_model")
    gc = importlib.import_module("generate_cases")
    return hm, gc
