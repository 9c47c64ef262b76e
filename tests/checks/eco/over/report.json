{
 "name": "lsc_eco",
 "verdict": "PARTIAL",
 "checks": {
  "frozen": {
   "status": "pass",
   "items": [],
   "notes": [],
   "figures": {
    "cells_added": {
     "value": 540,
     "recorded": false,
     "scale": null
    },
    "cells_removed": {
     "value": 0,
     "recorded": false,
     "scale": null
    },
    "cells_resized": {
     "value": 5,
     "recorded": false,
     "scale": null
    },
    "cells_moved": {
     "value": 480,
     "recorded": false,
     "scale": null
    },
    "nets_rerouted": {
     "value": 420,
     "recorded": false,
     "scale": null
    }
   }
  },
  "placement": {
   "status": "pass",
   "items": [],
   "notes": [],
   "figures": {
    "placed_cells": {
     "value": 32020,
     "recorded": false,
     "scale": null
    }
   }
  }
 }
}
