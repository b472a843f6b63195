# Base revision: nothing beyond the level's configuration
