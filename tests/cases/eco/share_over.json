{
 "name": "drf_ctrl_eco",
 "verdict": "PASS",
 "figures": {
  "placed_cells": 29700
 },
 "checks": {
  "frozen": {
   "status": "pass",
   "figures": {
    "cells_added": {
     "value": 612,
     "recorded": false,
     "scale": null
    },
    "cells_removed": {
     "value": 0,
     "recorded": false,
     "scale": null
    },
    "cells_resized": {
     "value": 540,
     "recorded": false,
     "scale": null
    },
    "cells_moved": {
     "value": 130,
     "recorded": false,
     "scale": null
    },
    "nets_rerouted": {
     "value": 1900,
     "recorded": false,
     "scale": null
    }
   }
  }
 }
}
