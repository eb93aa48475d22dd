#!/usr/bin/env python3
"""Plant one fault in a copy of a Murphi model and check that rumur reports it."""

import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
OUT = Path(os.environ.get("OUT", HERE.parent / "build" / "formal_mutants"))
LIMIT = int(os.environ.get("LIMIT", "300"))

# name, model, text to replace, replacement, message expected from rumur
MUTANTS = [
    ("no_closure_on_loss", "protocol",
     "    if dl[k].st = L_LIVE then close_waiting(k); end;\n    dl[k].st := L_DOWN;",
     "    dl[k].st := L_DOWN;",
     "no event waits on a link that is down"),
    ("restored_header_from_any_link", "event_rules",
     "      elsif head[k].restored & !dl[k].joined then\n        undefine head[k];\n      elsif n < p then",
     "      elsif n < p then",
     "module behind a wrong restored header sent"),
    ("budget_ignored", "dispatch",
     "budget_r[j][cc] := !isundefined(core[cc].units) & core[cc].units + md[modid(j, snd[j].ev)].units <= BUDGET;",
     "budget_r[j][cc] := true;",
     "a module queued over the queue budget"),
    ("mask_all_free", "dispatch",
     "for b: block_t do n_s3.mask[b] := isundefined(core[cc].held[b]); end;",
     "for b: block_t do n_s3.mask[b] := true; end;",
     "a block of the S2 mask was taken meanwhile"),
    ("idle_without_busy", "dispatch",
     "base_idle[cc] := flag_idle(cc) & !core[cc].busy;",
     "base_idle[cc] := flag_idle(cc);",
     "committed without enough free blocks"),
    ("every_module_oldest", "dispatch",
     "oldest_r[j] := dl[j].inev & dl[j].cur = old_r;",
     "oldest_r[j] := dl[j].inev;",
     "a later event took the last reserve core"),
    ("stage_kept_in_reset", "merger",
     "      undefine n_ml[jj].stage;\n      n_ml[jj].sn := 0;\n    else",
     "    else",
     "module header outside an event"),
    ("free_register_against_other_ring", "merger",
     "    if !cmd_hold() & ml[fl].rn > 0 then\n      if mcore(ml[fl].ring[0]) = c then\n"
     "        port_used := true;\n        freeing := ml[fl].ring[0];\n        ring_pop(n_ml[fl]);",
     "    if !cmd_hold() & ml[1 - fl].rn > 0 then\n      if mcore(ml[1 - fl].ring[0]) = c then\n"
     "        port_used := true;\n        freeing := ml[1 - fl].ring[0];\n        ring_pop(n_ml[1 - fl]);",
     "deadlock"),
]


def run(name, model, old, new, expected):
    text = (HERE / (model + ".m")).read_text()
    if text.count(old) != 1:
        return "FAIL %s: the text to replace is not found once in %s.m" % (name, model)
    source = OUT / (name + ".m")
    source.write_text(text.replace(old, new))
    mode = {"protocol": "stuck", "event_rules": "stuck", "dispatch": "off", "merger": "stuttering"}[model]
    log = OUT / (name + ".log")
    binary = OUT / name
    with open(log, "w") as out:
        if subprocess.run(["rumur", "--deadlock-detection", mode, str(source), "-o", str(binary) + ".c"],
                          stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            return "FAIL %s: rumur failed, see %s" % (name, log)
        if subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(binary), str(binary) + ".c", "-lpthread"],
                          stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            return "FAIL %s: gcc failed, see %s" % (name, log)
    start = time.time()
    try:
        result = subprocess.run([str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=LIMIT)
        report = result.stdout
    except subprocess.TimeoutExpired:
        return "FAIL %s: no error within %d s" % (name, LIMIT)
    log.write_text(report)
    took = time.time() - start
    found = re.search(r"error trace for the error:\s*\n\s*\n\s*(.*)", report)
    states = re.search(r"(\d+) states, (\d+) rules fired", report)
    if "No error found" in report or not found:
        return "FAIL %s: no error found, see %s" % (name, log)
    message = found.group(1).strip()
    if expected and expected not in message:
        return "FAIL %s: other error (%s), see %s" % (name, message, log)
    return "caught %s: %s, %s states, %.0f s" % (name, message, states.group(1) if states else "?", took)


def main():
    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            print("mutants.py: %s not found" % tool)
            return 1
    chosen = sys.argv[1:]
    unknown = set(chosen) - {mutant[0] for mutant in MUTANTS}
    if unknown:
        print("mutants.py: no mutant named " + " ".join(sorted(unknown)))
        return 1
    OUT.mkdir(parents=True, exist_ok=True)
    failed = 0
    for mutant in MUTANTS:
        if chosen and mutant[0] not in chosen:
            continue
        line = run(*mutant)
        print(line, flush=True)
        failed += line.startswith("FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
