# Timer settings for the timing models

# Time the inputs of a gate one at a time
# The Liberty tables are characterised with one input switching, and sign-off's
# timer reads them so. By default laypnr times inputs that carry one signal as
# switching together and adds a delay that no table holds (run 019).
set_joint_inputs 0
