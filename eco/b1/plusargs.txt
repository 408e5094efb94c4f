# Bench runs that stepping B1 adds
# None: the bench takes twelve runs at most, and all twelve are in use. The B1 cases run inside the
# framing run (headers without an entry, on established and on pending entries) and the protocol
# run (an entry's age after a dropped header).
