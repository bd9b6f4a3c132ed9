# laypnr's repair cures nets into and over hardened blocks against crosstalk, which no limit of the
# project asks for. At the top it added 11,000 buffers, most of them at the partitions' pin corners,
# where detailed routing then ran out of tracks.
set_signoff_parts -noise_cures 0
