run,level,stage reached,setup wns SS (ps),setup tns SS (ps),hold SS (ps),hold FF (ps),overflow,DRC,cell area (um2),cells,record
pme_slice_backend_1,pme_slice,global route (detailed route stopped at DRT-0073),141.1,0.0,21.5,15.0,,,2586.6,17059,pme_slice_backend_1.rst
pme_slice_backend_2,pme_slice,sign-off,179.1,0.0,16.3,2.9,0,0,2614.5,17713,pme_slice_backend_2.rst
pme_slice_backend_3,pme_slice,sign-off,153.9,0.0,38.6,16.6,0,0,2731.7,19365,pme_slice_backend_3.rst
