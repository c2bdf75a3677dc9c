# A rule deck in which none of the stricter check's edits matches: the
# deck step must stop instead of writing an unchanged copy.
logger.info('nothing to edit')
