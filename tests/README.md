# Tests

The unit tests drive the planner through its command line, `bin/egeria-cts plan PROBLEM --out DIR`, on small problem files and read the change list and the report that it writes. They need pytest (`pip install pytest`) and no OpenROAD.

```
python3 -m pytest tests/unit -q
```

The problem files are written at test time by `tests/cases/problems/make_problems.py` into pytest's temporary folder. Running the script by hand (`python3 tests/cases/problems/make_problems.py build/tests/problems`) writes every case for inspection. Its buffer tables are made up, and its layer values are the calibrated ASAP7 figures for M5 and M6.

Set `EGERIA_CTS` to another launcher to run the same tests against a different copy of the planner.
