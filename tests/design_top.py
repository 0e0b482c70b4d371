#!/usr/bin/env python3
"""Prints the top, the model's ID in hex and the design files of a design.json, on one line.

The model's path counts from the design.json, so that a patched tree is read with its own ID.
"""
import importlib.util
import json
import os
import sys

path = sys.argv[1]
design = json.load(open(path))
spec = importlib.util.spec_from_file_location("sounding_model", os.path.join(os.path.dirname(path), design["model"]))
model = importlib.util.module_from_spec(spec)
spec.loader.exec_module(model)
print(design["top"], f"{model.ID_VALUE:08x}", *design["files"])
