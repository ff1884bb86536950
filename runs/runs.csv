run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_um2,cells,record
first-top,top level before the engine,floorplan failed,,,,,,2033,2775,place_trial.rst
top-trial,top level before the engine at 6% utilisation,place,244.1,0.0,7.6,,,18335,2854,checks.rst
block-1,whole block,place,-150.7,-371695,8.4,,,41135,156140,place_trial.rst
block-2,whole block,place,-73.1,-127952,7.4,,,41135,152624,place_trial.rst
block-3,whole block,place,-60.5,-104657,7.6,,,41135,152582,place_trial.rst
block-4,whole block,place,-60.5,-104657,7.6,,,41135,152582,place_trial.rst
