# Utilization of the core left by the notch, macros and halos (openroad -python -exit scripts/check_utilization.py [DATABASE] [LIMITS])
import configparser
import os
import sys

from layout_db import core_areas, open_block, stop

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
database = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ.get("FLOW_OUT", "build/flow"), "final.odb")
limits_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "scripts", "checks.cfg")
settings_path = os.path.join(root, "flow", "floorplan.cfg")

# Halo and target from the flow's settings, bound from the limits
settings = configparser.ConfigParser(inline_comment_prefixes=("#", ";"))
for path in (settings_path, limits_path):
    if not os.path.isfile(path):
        stop("utilization", f"{path} is missing")
try:
    settings.read([settings_path, limits_path])
    halo = settings.getfloat("floorplan", "halo")
    target = settings.getfloat("floorplan", "utilization")
    maximum = settings.getfloat("utilization", "maximum")
except (configparser.Error, KeyError, ValueError) as error:
    stop("utilization", f"{settings_path} or {limits_path}: {type(error).__name__} {error}")

block = open_block("utilization", database)
areas = core_areas(block, halo)
if areas["free"] <= 0 or areas["cells"] <= 0 or areas["macros"] == 0:
    stop("utilization", f"{database}: no free core, no standard cells or no macros {areas}")
utilization = areas["cells"] / areas["free"]

print(f"      database       {database}")
print(f"      core box       {areas['box']:12.0f} um2")
print(f"      notch          {areas['notch']:12.0f} um2")
print(f"      core           {areas['core']:12.0f} um2")
print(f"      macros, halos  {areas['blocked']:12.0f} um2 ({areas['macros']} macros, {halo:g} um halos)")
print(f"      free core      {areas['free']:12.0f} um2")
print(f"      cells          {areas['cells']:12.0f} um2 ({areas['cell_count']} cells; {areas['fill']:.0f} um2 of fill and decap left out)")
ok = utilization <= maximum
print(f"{'PASS' if ok else 'FAIL'}  utilization    {utilization:.1%} of the free core (target {target:.0%}, at most {maximum:.0%})")
print(f"utilization check: {'PASS' if ok else 'FAIL'}")
sys.exit(0 if ok else 1)
