"""Render a DEF of fec_rx into a small PNG for the README (run by make picture)."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# kit views, read where they lie
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
for name in sorted(os.listdir(platform)):
    if name.startswith(("asap7sc7p5t_28_L", "asap7sc7p5t_28_SL", "fakeregfile")):
        lefs.append(os.path.join(platform, name))

# cells, macros, signal wires and blockages; the supply grid would hide the rest
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 720, 520)
