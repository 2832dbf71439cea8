{
  "name": "deliberate test input: an ECO over both of its targets",
  "figures": {"cells_added": 280, "cells_resized": 40, "cells_removed": 0, "cells_moved": 1600, "placed_cells": 150000}
}
